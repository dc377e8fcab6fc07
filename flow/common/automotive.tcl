# The kit names each corner view of its cells with _SS_, _TT_ or _FF_. A Liberty file without
# such a tag is the only view of its cells (the fakeram is characterized at typical only), so
# those cells get the typical-only margin at every corner.
set automotive_corners {}
set automotive_typical_only {}
foreach library [get_libs *] {
  set file [file tail [get_property $library filename]]
  if {[regexp {(?:^|_)(SS|TT|FF)(?:_|\.)} $file -> tag]} {
    dict set automotive_corners $tag 1
  } else {
    lappend automotive_typical_only [get_name $library]
  }
}

# corner role of this session
set automotive_roles {SS slow WC slow TT typical TC typical FF fast BC fast}
set automotive_tags [dict keys $automotive_corners]
if {[info exists ::ltm_corner_role]} {
  set automotive_role $::ltm_corner_role
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set automotive_role $::env(SIGNOFF_ROLE)
} elseif {[llength $automotive_tags] == 1} {
  set automotive_role [dict get $automotive_roles [lindex $automotive_tags 0]]
} else {
  error "automotive.tcl: load the standard cells of exactly one corner, or set ltm_corner_role (found: $automotive_tags)"
}
if {[llength $automotive_tags] == 1 && [dict get $automotive_roles [lindex $automotive_tags 0]] ne $automotive_role} {
  error "automotive.tcl: corner role $automotive_role does not match the loaded cells ($automotive_tags)"
}

# late cell, early cell, late typical-only cell, early typical-only cell, late capture clock
# 5% OCV everywhere, 5% aging on slow-corner setup, 10% on typical-only views, 3% aging on fast-corner hold
switch -- $automotive_role {
  slow    { lassign {1.10 0.95 1.15 0.90 1.10} cell_late cell_early macro_late macro_early clock_late }
  fast    { lassign {1.05 0.95 1.10 0.90 1.08} cell_late cell_early macro_late macro_early clock_late }
  typical { lassign {1.05 0.95 1.10 0.90 1.05} cell_late cell_early macro_late macro_early clock_late }
  default { error "automotive.tcl: unknown corner role $automotive_role" }
}

set_timing_derate -late $cell_late -cell_delay
set_timing_derate -early $cell_early -cell_delay
set_timing_derate -late -clock $clock_late -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay
foreach library $automotive_typical_only {
  set_timing_derate -late $macro_late -cell_delay [get_lib_cells $library/*]
  set_timing_derate -early $macro_early -cell_delay [get_lib_cells $library/*]
}

source flow/ltm_pipe/settings.tcl
read_db $build/3_place.odb
set mode $::env(LTM_PIPE_MODE)
set reports $build/reports
file mkdir $reports
set failures {}

# a name that matches nothing shows as an STA warning while the SDC is read
tee -quiet -variable sdc_log [list load_timing WC $mode]
foreach line [split $sdc_log \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    lappend failures "sdc: $line"
  }
}
estimate_parasitics -placement

# ports without a delay, unclocked registers, loops
tee -quiet -variable setup_log {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}

# OpenSTA passes no edge through a clock gate whose SE is held at 1, which would leave the
# registers behind the gates unclocked in shift mode. For this check scan_en is held at the
# scan flops only, and the gates, whose SE is then free, pass the clock as they do in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
}
tee -quiet -variable endpoint_log {check_setup -verbose -unconstrained_endpoints}
set file [open $reports/check_setup_$mode.rpt w]
puts -nonewline $file "$setup_log$endpoint_log"
close $file
if {[string trim "$setup_log$endpoint_log"] ne ""} {
  lappend failures "check_setup ($mode): see $reports/check_setup_$mode.rpt"
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
    lappend failures "check_placement: $message"
  }

  # macros inside the core, on the manufacturing grid, apart from each other and fixed
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[string compare $name [$other getName]] < 0
          && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
          && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }

  # every supply pin on its net, and both nets one grid
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }

  # placed timing at the slow corner, ideal clocks
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_timing.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_timing_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.rpt

  # failing endpoints by unit, from the first level of each register's name
  proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[sta::Pin_is_top_level_port $pin]} {
      return "(port)"
    }
    set parts [split $name .]
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  }
  set units {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $units $key]} {
      dict set units $key [list 0 $slack]
    }
    lassign [dict get $units $key] count worst
    dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  set table [open $reports/place_units.rpt w]
  puts $table [format "%-40s %9s %10s" "start unit -> end unit" endpoints "worst ps"]
  foreach key [lsort [dict keys $units]] {
    lassign [dict get $units $key] count worst
    puts $table [format "%-40s %9d %10.1f" $key $count $worst]
  }
  close $table

  # cells, Vt mix and utilization
  set cells 0
  set cell_area 0.0
  set physical_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set summary [open $reports/place_summary.rpt w]
  puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $summary [format "cells %d, area %.1f um2, taps %.1f um2, macros %.1f um2" $cells $cell_area $physical_area $macro_area]
  puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
  puts $summary [format "SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
  puts $summary [format "worst slack %.1f ps, total negative slack %.1f ps" \
    [worst_slack -max] [total_negative_slack -max]]
  puts $summary [format "max slew violations %d, max capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $summary
  puts [read [open $reports/place_summary.rpt]]
}

if {[llength $failures]} {
  puts "report ($mode): [llength $failures] failures"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "report ($mode): clean"

# Last ECO round, on the routed database: threshold-voltage swaps alone.
# The ECO round before routes the whole top again, and its repair works on the wires of the route before it, so
# the new route leaves its own misses: in run clean-3, -16.5 ps of setup at SS on 13 endpoints (u_regfile.
# lum_offset[0][3] to u_regfile.access_read_data[3]), -14.4 ps at gs_ready and -4.9 ps of hold at FF on 42
# endpoints (u_blend.motion_copy[146] to u_blend.u_motion_curve.delta_s1[2]), where that round's own view had
# ended at its margins. The kit's L, R and SL cells of one function and size have the same outline and pins,
# and differ in the threshold implant alone, so a swap leaves every wire as it was routed: this round reads
# the routed wires' own extraction, changes no net, no placement and no route, and checks that it did not.
# On run clean-3's final database the flow's own extraction of that route gave the same worst setup path and
# slack as sign-off (-16.5 ps at SS) and gs_ready within 0.4 ps (-14.7 ps against -14.4 ps): the gap is the new
# route's, not the extraction's.
#
# Three sessions (LTM_TOP_SWAP_STEP):
# - setup: both corners, as the ECO round; cells on paths that miss setup at SS go to a faster threshold while
#   their hold at the fast corner stays; the function mode's setup slack of every cell is written for the next.
# - hold: the FF views alone, as sign-off times hold. The kit's FF view of the RVT XOR2, XNOR2 and HAxp5 cells
#   is of a later release than their SS view, with arcs that the SS view lacks (STA-1111 as the views are read),
#   so a session that holds both corners times those cells wrongly at the fast corner: in run top-swap-5 the
#   two-corner view had u_blend.u_motion_curve.delta_s1[3] at +2.3 ps of hold where the FF views alone give
#   -0.7 ps (XNOR2x2 _31280_, 22.1 ps against 16.4 ps). Cells on paths that miss hold go to a slower threshold,
#   in function mode and then in shift mode, where the first session's setup slack leaves room.
# - check: the SS views alone; setup may not be worse than the first session left it, and the database is
#   written.
source flow/ltm_top/corners.tcl
set step $::env(LTM_TOP_SWAP_STEP)
# the slew stage's route (eco_slew.tcl), which follows the ECO round's
set spef $build/spef/5_3_slew.spef
set setup_table $build/reports/eco_swap_setup.tsv
switch -- $step {
  setup {
    load_slow_fast $build/5_3_slew.odb
    proc apply_spef {spef} {
      read_spef -corner slow $spef
      read_spef -corner fast $spef
    }
    set parasitics [list apply_spef $spef]
  }
  hold - check {
    foreach lib [corner_libraries [dict get {hold FF check SS} $step]] {
      read_liberty $lib
    }
    read_db $build/[dict get {hold 5_4_eco_setup.odb check 5_4_eco_hold.odb} $step]
    set_dont_use $::dont_use
    trunk_layers
    set parasitics [list read_spef $spef]
  }
  default {
    error "eco_swap: unknown step $step"
  }
}
read_built_constraints $parasitics

set block [ord::get_db_block]
proc masters {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [masters $block]

proc report_slacks {label} {
  puts [format "eco_swap: %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# Targets. The setup session holds the fast corner too, for the hold slack that a faster cell may not take below
# hold_guard (or below what it had, if that was less); that view is near enough for a guard, and the hold session
# repairs what is left. The hold target keeps 2 ps over the FF views.
set setup_target 3.0
set hold_target 2.0
set hold_guard 1.0
set max_swaps 2000

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}
# the next faster and the next slower threshold
set faster_vt [dict create R L L SL]
set slower_vt [dict create SL L L R]
# No cell is taken to RVT where the kit's FF view is of the later release (see above): in run top-swap-5 an XOR2x2
# taken to RVT on u_blend.u_motion_curve.delta_s1[5] was timed wrongly at the fast corner of the two-corner
# session that chose it.
set no_rvt {XOR2* XNOR2* HAxp5*}
proc allowed {master} {
  if {![string match *_R $master]} {
    return 1
  }
  foreach pattern $::no_rvt {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

# cells a swap may touch: the kit's cells that drive no clock, registers among them (a first try that kept
# registers out, on run clean-3's database, left hold at -7.3 ps on u_staging.read_data[37]/SI, whose path has
# no other cell)
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[vt_of $master] eq "" || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master]} {
    return 0
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      return 0
    }
  }
  return 1
}

proc pin_slack {inst kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A path found before a swap is not read after it (a stale path stopped the session, run top-swap-1): endpoints
# are kept by name and their paths found again.
proc endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}
proc endpoint_names {kind target} {
  set names {}
  foreach path [find_timing_paths -path_delay $kind -slack_max $target -sort_by_slack -group_path_count 1000 \
      -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}
proc endpoint_path {name kind} {
  return [lindex [find_timing_paths -path_delay $kind -to [endpoint $name] -group_path_count 1] 0]
}
proc endpoint_slack {name kind} {
  set path [endpoint_path $name $kind]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# the path's cells, the slowest stage first; the path's points start at the launching register's output, which
# is taken last
proc path_cells {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock]} {
        lappend stages [list [expr {$previous eq "" ? 0.0 : $arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  return [lmap stage [lsort -real -decreasing -index 0 $stages] { lindex $stage 1 }]
}

set swaps 0
proc swap_vt {inst vt} {
  set master [[$inst getMaster] getName]
  set new [regsub {_(L|R|SL)$} $master _$vt]
  replace_cell [get_cells [$inst getName]] $new
  return $master
}

# Setup: one swap on each failing path a pass, while a pass makes one.
proc repair {kind target label} {
  global faster_vt hold_guard max_swaps swaps
  set tried [dict create]
  for {set pass 1} {$swaps < $max_swaps} {incr pass} {
    set made 0
    foreach endpoint [endpoint_names $kind $target] {
      set path [endpoint_path $endpoint $kind]
      set slack [get_property $path slack]
      if {$slack >= $target} continue
      foreach inst [path_cells $path] {
        set master [[$inst getMaster] getName]
        if {[dict exists $tried $master,[$inst getName]] || ![swappable $inst]} continue
        dict set tried $master,[$inst getName] 1
        set vt [vt_of $master]
        if {![dict exists $faster_vt $vt]} continue
        set guard_before [pin_slack $inst min]
        swap_vt $inst [dict get $faster_vt $vt]
        set guard_after [pin_slack $inst min]
        set slack_after [endpoint_slack $endpoint $kind]
        if {$slack_after > $slack + 0.05 && $guard_after >= min($hold_guard, $guard_before)} {
          incr made
          incr swaps
          puts [format "eco_swap: %s %s: %s -> %s, %s %.1f -> %.1f ps, hold slack on its pins %.1f -> %.1f ps" \
            $label [$inst getName] $master [[$inst getMaster] getName] $endpoint $slack $slack_after \
            $guard_before $guard_after]
          break
        }
        replace_cell [get_cells [$inst getName]] $master
      }
    }
    report_slacks "$label pass $pass, $made swaps"
    if {!$made} break
  }
}

# the function mode's setup slack at SS of each cell a swap may touch, from the first session
proc write_setup_table {file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[swappable $inst]} {
      puts $out "[$inst getName]\t[pin_slack $inst max]"
    }
  }
  close $out
}
proc read_setup_table {file} {
  set table [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name slack
    if {![string is double -strict $slack] && $slack ne "INF"} {
      error "eco_swap: unparsed line in $file: $line"
    }
    dict set table $name $slack
  }
  close $in
  if {![dict size $table]} {
    error "eco_swap: $file lists no cell"
  }
  return $table
}

# Hold in a session of the fast corner alone, where setup cannot be seen: a cell is slowed only where the first
# session left it setup_room of setup slack at SS, and each swap takes ss_per_ff times its gain in hold (the SS
# delay of a stage against its FF delay, with room) from the room of every cell on that path.
set setup_room 30.0
set ss_per_ff 2.5
proc repair_hold {label} {
  global slower_vt hold_target max_swaps swaps table setup_room ss_per_ff
  set tried [dict create]
  for {set pass 1} {$swaps < $max_swaps} {incr pass} {
    set made 0
    foreach endpoint [endpoint_names min $hold_target] {
      set path [endpoint_path $endpoint min]
      set slack [get_property $path slack]
      if {$slack >= $hold_target} continue
      set cells [path_cells $path]
      foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $tried $master,$name] || ![dict exists $table $name]} continue
        dict set tried $master,$name 1
        set vt [vt_of $master]
        if {![dict exists $slower_vt $vt] || [dict get $table $name] < $setup_room \
            || ![allowed [regsub {_(L|R|SL)$} $master _[dict get $slower_vt $vt]]]} continue
        swap_vt $inst [dict get $slower_vt $vt]
        set slack_after [endpoint_slack $endpoint min]
        if {$slack_after > $slack + 0.05} {
          incr made
          incr swaps
          set cost [expr {$ss_per_ff * ($slack_after - $slack)}]
          foreach other $cells {
            set other_name [$other getName]
            if {[dict exists $table $other_name]} {
              dict set table $other_name [expr {[dict get $table $other_name] - $cost}]
            }
          }
          puts [format "eco_swap: %s %s: %s -> %s, %s %.1f -> %.1f ps, setup room %.1f ps taken from %d cells" \
            $label $name $master [[$inst getMaster] getName] $endpoint $slack $slack_after $cost [llength $cells]]
          break
        }
        replace_cell [get_cells $name] $master
      }
    }
    report_slacks "$label pass $pass, $made swaps"
    if {!$made} break
  }
}

# Nothing but the threshold may have changed in this session: the same cells, each where it stood, of the same
# function and size.
proc check_unchanged {before} {
  set after [masters [ord::get_db_block]]
  if {[dict size $after] != [dict size $before]} {
    error "eco_swap: [dict size $before] cells before and [dict size $after] after"
  }
  set changed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      error "eco_swap: $name is gone"
    }
    lassign $state master location orient
    lassign [dict get $after $name] new_master new_location new_orient
    if {$new_location ne $location || $new_orient ne $orient} {
      error "eco_swap: $name moved"
    }
    if {$new_master ne $master} {
      if {[regsub {_(L|R|SL)$} $new_master {}] ne [regsub {_(L|R|SL)$} $master {}]} {
        error "eco_swap: $name changed from $master to $new_master"
      }
      incr changed
    }
  }
  puts "eco_swap: $changed cells changed their threshold in this session, none moved or changed otherwise"
}

switch -- $step {
  setup {
    report_slacks "function mode before the swaps"
    repair max $setup_target "function setup"
    report_slacks "function mode after the setup swaps"
    puts "eco_swap: $swaps swaps"
    check_unchanged $before
    write_setup_table $setup_table
    set out [open $build/reports/eco_swap_setup_wns.txt w]
    puts $out [worst_slack -max]
    close $out
    write_db $build/5_4_eco_setup.odb
  }
  hold {
    set table [read_setup_table $setup_table]
    report_slacks "function mode at FF before the swaps"
    repair_hold "function hold"
    report_slacks "function mode at FF after the swaps"
    set function_swaps $swaps
    # Shift mode, by its own SDC read over the function mode's as in the ECO round before (eco.tcl).
    read_built_constraints $parasitics constraints/ltm_top_shift.sdc
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
    report_slacks "shift mode at FF before the swaps"
    repair_hold "shift hold"
    report_slacks "shift mode at FF after the swaps"
    puts "eco_swap: $function_swaps swaps in function mode, [expr {$swaps - $function_swaps}] in shift mode"
    check_unchanged $before
    write_db $build/5_4_eco_hold.odb
  }
  check {
    set file [open $build/reports/eco_swap_setup_wns.txt]
    set first [string trim [read $file]]
    close $file
    report_slacks "function mode at SS after the hold swaps"
    if {[worst_slack -max] < min(0.0, $first) - 0.05} {
      error [format "eco_swap: the hold swaps took setup at SS from %.1f ps to %.1f ps" $first [worst_slack -max]]
    }
    write_db $build/5_4_eco.odb
  }
}

# Hold buffers on the routed database, for the hold misses that the threshold swaps leave.
# The swaps change no wire; on run top-knots-1 they left hold at -5.1 ps at FF on two register-file copies
# (u_regfile.cfg_step_x[32] and [40], from u_regfile.step_x[2][0] and [2][8], whose cells were all RVT by
# then), with no slower threshold left on their paths, and sign-off then found shift-mode hold at -2.7 ps at FF
# on 4 paths from the scan inputs into u_pipe2 (scan_in[9] to u_pipe2/scan_in[1]), where the swap round's own
# shift view had +4.4 ps. Each function-mode endpoint under hold_target, and then each shift-mode endpoint under
# hold_target or, on a path from a scan input, under shift_hold_target, takes a delay buffer in front of its data
# pin (beside a register, or beside the net's driver for a partition pin) where its setup slack keeps setup_room
# after the buffer; only the new buffers move in the legalization, and the global and detailed routers take the
# changed nets incrementally over the routed wires. The session ends in shift mode: an input delay given with a
# reference pin cannot be taken off again.
source flow/ltm_top/corners.tcl
source flow/ltm_top/eco_post.tcl
load_slow_fast $build/5_4_eco.odb

set reports $build/reports
# the slew stage's route, which the swaps left as it was
set spef $build/spef/5_3_slew.spef
read_built_constraints [list apply_spef $spef]

set hold_target 4.0
set shift_hold_target 12.0
set setup_room 10.0
set buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_slacks {label} {
  puts [format "eco_hold: %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
report_slacks "before"

# endpoints under the target, the worst first
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} {
    error "eco_hold: output [get_full_name $pin] misses hold; a buffer in front of a port is not this stage's"
  }
  lappend endpoints [get_full_name $pin]
}
puts "eco_hold: [llength $endpoints] endpoints under $hold_target ps of hold"

set fill [fill_cells]

# a delay buffer in front of each pin, beside its register or beside the driver of a partition pin's net
proc buffer_endpoints {names mode} {
  global buffer_cell dbu setup_room placed
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold_eco -net_name hold_eco]
    set hold_after [get_property $pin slack_min]
    set setup_after [get_property $pin slack_max]
    puts [format "eco_hold: %s %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %s" $mode $name $hold_before \
      $hold_after $setup_before $setup_after [get_full_name $buffer]]
    if {$setup_after < $setup_room} {
      error [format "eco_hold: %s keeps %.1f ps of setup after its buffer, under %.1f ps" $name $setup_after \
        $setup_room]
    }
    dict set placed [get_full_name $buffer] 1
  }
}

# the incremental global route follows the edits from here on
route_layers
remove_fillers
global_route -start_incremental
# the routed wires read again ahead of the first buffer: without it insert_buffer stopped on an inconsistent
# parasitics state (EST-0104), as it did in the ECO round after its own swaps
read_built_constraints [list apply_spef $spef]

set placed [dict create]
buffer_endpoints $endpoints function
puts "eco_hold: [dict size $placed] hold buffers in function mode"
report_slacks "function mode after the buffers, the new nets unextracted"
if {[worst_slack -min] < 0} {
  error "eco_hold: function-mode hold still missed in the stage's own view"
}

# shift mode, by its own SDC read over the function mode's, as in the ECO round's last repair
read_built_constraints [list apply_spef $spef] constraints/ltm_top_shift.sdc
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
report_slacks "shift mode before its buffers"
set shift_endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $shift_hold_target -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  # the wider target is for paths from the scan inputs, whose input delay is referred to a register's clock
  # pin that sign-off chooses in its own session; between registers the stage's view and sign-off's agree
  if {[get_property $path slack] >= $hold_target && ![[get_property $path startpoint] is_top_level_port]} continue
  if {[$pin is_top_level_port]} {
    error "eco_hold: output [get_full_name $pin] misses hold; a buffer in front of a port is not this stage's"
  }
  lappend shift_endpoints [get_full_name $pin]
}
puts "eco_hold: [llength $shift_endpoints] shift-mode endpoints under $shift_hold_target ps of hold"
set before_shift [dict size $placed]
buffer_endpoints $shift_endpoints shift
puts "eco_hold: [expr {[dict size $placed] - $before_shift}] hold buffers in shift mode"
report_slacks "shift mode after the buffers, the new nets unextracted"
if {[worst_slack -min] < 0} {
  error "eco_hold: shift-mode hold still missed in the stage's own view"
}

# Nets with wire on M8 are routed again here, on their guides, which stop at M7, with M8 closed for the detailed
# route (route_detailed). In the slew stage that closure had no effect (73 nets with M8 wire after the ECO round,
# 155 after the slew stage's route, run top-slew-2): that session had run pin_access ahead of its global route,
# with M8 in the layer range and before the obstruction was made, and its detailed route took its layers and
# obstructions from that. This session runs no pin_access.
set high_nets [nets_on M8]
foreach net $high_nets {
  unroute $net
}
puts "eco_hold: [llength $high_nets] nets with wire on M8 unrouted"

if {[dict size $placed] == 0 && [llength $high_nets] == 0} {
  filler_placement -prefix FILL_ $fill
  global_connect
} else {
  if {[dict size $placed] > 0} {
    legalize_changed eco_hold [dict keys $placed]
    # the nets whose pins the buffers changed
    set unrouted [unroute_cells [dict keys $placed]]
    puts "eco_hold: $unrouted nets unrouted"
  }
  global_route -end_incremental -congestion_report_file $reports/eco_hold_congestion.rpt
  filler_placement -prefix FILL_ $fill
  global_connect
  check_placement -verbose

  drop_m8_guides eco_hold
  route_detailed eco_hold $reports/eco_hold_drc.rpt
}
# A Verilog netlist cannot hold a net and a cell of one name, and sign-off's netlist reader stops on it
# (clock_port_leaf_0 on run top-knots-1, from the ECO round's port-register step before it named its nets
# apart). insert_buffer in this session gives each new net its buffer's name, so such a net takes the suffix
# _net.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco_hold: net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}
write_db $build/5_5_eco.odb

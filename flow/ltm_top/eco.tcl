source flow/ltm_top/corners.tcl
# The partition's final views are read here (LTM_TOP_PIPE_VIEWS points at them): the stages
# before were built on its early views, whose clock latency differs.
load_slow_fast $build/5_2_route.odb
set reports $build/reports
set eco_to 5_3_eco

# The routed wires, extracted in a session of their own; the repair reads them at both corners. Placement
# estimates are made first and the routed wires read over them, so that a net the repair changes is estimated
# again from its placement. Without them a changed net had no parasitics at all (EST-0027, wire load models
# with no wire), which is how the round's hold repair in run clean-2 saw room for setup on gs_last to
# u_gs_rx.ready, left at -99.1 ps at SS after the round. On run clean-2's route the estimates are optimistic:
# -5.2 ps of setup where the routed wires give -81.8 ps.
set spef $build/spef/5_2_route.spef
proc apply_spef {spef} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_built_constraints [list apply_spef $spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance

set fill {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}

set block [ord::get_db_block]

# Nets whose pins the clock steps below change or move. The routed wires are read again after those steps, from a
# copy of the extraction without these nets, so that they keep the estimate from their new placement: read over it,
# the old wires of a net that had lost a pin, or gained one, gave that pin no parasitics at all.
set ::changed_nets {}
proc note_net {net} {
  if {$net ne "" && $net ne "NULL"} {
    lappend ::changed_nets [$net getName]
  }
}
proc spef_key {name} { string map {\\ {}} $name }
proc filter_spef {from to nets} {
  set wanted [dict create]
  foreach name $nets {
    dict set wanted [spef_key $name] 1
  }
  set ids [dict create]
  set in [open $from]
  set out [open $to w]
  set section head
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$section eq "map"} {
      if {[regexp {^\*(\d+)\s+(\S+)} $line -> id name]} {
        if {[dict exists $wanted [spef_key $name]]} {
          dict set ids *$id 1
        }
      } elseif {[string match {\**} $line]} {
        set section body
      }
    } elseif {$line eq "*NAME_MAP"} {
      set section map
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $ids $name] || [dict exists $wanted [spef_key $name]]} {
        incr dropped
        while {[gets $in line] >= 0 && ![string match {\*END*} $line]} {}
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  puts "eco: $dropped of [llength [lsort -unique $nets]] changed nets left out of the routed parasitics"
}

# the routed wires again, without the changed nets
proc refresh_parasitics {} {
  set unchanged $::build/spef/5_3_eco_unchanged.spef
  filter_spef $::spef $unchanged $::changed_nets
  read_built_constraints [list apply_spef $unchanged]
}

proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}
set before [snapshot $block]

remove_fillers
route_layers

# Buffers that drive nothing
# The scan stitch takes each scan input off the net it had at placement, and a buffer that the placement's repair
# had put on such a net for that scan input alone is left driving nothing: place42464 in runs top-final-2 to
# top-final-4, on u_blend.u_motion_curve.product_low_s2[5]'s old scan input, whose net has no wire and so no
# parasitics, which the flat timing's annotation check fails on. A buffer or inverter whose output net has no
# other pin is deleted with that net; its input net has lost a pin and is estimated again. The tree's dummy
# loads have no output net at all and stay.
set deleted 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend dead $inst $net
      }
    }
  }
  if {$dead eq {}} break
  foreach {inst net} $dead {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        note_net [$iterm getNet]
      }
    }
    puts "eco: [$inst getName] drives nothing on [$net getName]; deleted"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr deleted
  }
}
puts "eco: $deleted buffers that drove nothing deleted"

# Clock gates
# Synthesis maps every gate to ICGx1, and the repair leaves clock nets alone. At global route the register
# file's gate drove 28 fF to its subtree at 442 ps (run top-route-3), so each gate whose output is slow on
# the routed wires takes the smallest size that brings it under the limit.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set gate_slew 40.0
set resized_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set pin [get_pins [$inst getName]/GCLK]
  set before_slew [get_property $pin slew_max]
  if {$before_slew <= $gate_slew} continue
  foreach larger [lrange $gate_sizes [expr {[lsearch $gate_sizes $size] + 1}] end] {
    replace_cell [get_cells [$inst getName]] ${larger}_ASAP7_75t_$vt
    if {[get_property $pin slew_max] <= $gate_slew} break
  }
  puts [format "eco: %s %s -> %s, output slew %.1f -> %.1f ps" [$inst getName] $size \
    [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}] $before_slew [get_property $pin slew_max]]
  incr resized_gates
  # a gate far from its subtree stays slow at its largest size, so a buffer beside it takes the net
  if {[get_property $pin slew_max] > $gate_slew} {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    lappend ::changed_nets [get_full_name [get_nets -of_objects $pin]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [get_full_name [insert_buffer -load_pins $loads -buffer_cell BUFx24_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_gate_drive -net_name clock_gate_drive]]
    puts [format "eco: %s drives its net through %s, slew %.1f ps at the gate, %.1f ps at the buffer" \
      [$inst getName] $buffer [get_property $pin slew_max] [get_property [get_pins $buffer/Y] slew_max]]
  }
}
puts "eco: $resized_gates clock gates resized"

# Register tree: late branches
# The tree was built on estimated wires, on which the register tree's west branch, whose buffers stand among and
# beside the staging memories, comes 30 ps ahead of the east one. On the routed wires it comes 59 ps behind on the
# stage's route and 70 ps behind on the ECO round's (runs clean-2 and top-final-2, from each route's own
# extraction at SS): 1,409 registers at 585 to 623 ps against 505 to 547 ps for the other 5,000, which put every
# core_clk port register of run top-final-2 over the port-skew limit and left the grid stream's ready register
# 37 ps short at its port. A branch of the register tree whose registers come later than the mean of all the top's
# core_clk registers by more than late_branch_tolerance takes SLVT buffers (same footprint, so the routed wires
# stay valid; a trial on the stage route gave 633 to 599 ps against a mean of 583 ps).
# Run top-eco-13 also took the branch's clock from the net ahead of the tree's root. On the placement estimate
# of that net the branch came 21 ps before the mean, so the round's hold repair left paths from the east branch
# into the west one alone; routed, the net was long and the branch still came 23 ps after the mean at SS and
# 50 ps at FF, and sign-off found 385 hold misses at FF (-41.9 ps). The step is left out again.
# The same run set the eight gated clock roots of each blend FIFO apart on a ring of 8 um, for the drop at those
# roots (2.58% on VDD in run top-final-2); the project's drop analysis then gave 2.55% on VDD and 2.58% on VSS,
# the worst now at another root, so that step is left out as well.
set late_branch_tolerance 12.0
proc clock_subtree {inst} {
  set buffers {}
  set sinks {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    lappend buffers $current
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
          lappend todo [$load getInst]
        } elseif {![$master isBlock] && [[$load getMTerm] getName] eq "CLK"} {
          lappend sinks "[[$load getInst] getName]/CLK"
        }
      }
    }
  }
  return [list $buffers $sinks]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set core_registers {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock == 1"] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {![$master isBlock]} {
    lappend core_registers [get_full_name $pin]
  }
}
set tree_root ""
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_0_.*_net_regs$} [$inst getName]]} {
    set tree_root $inst
  }
}
if {$tree_root eq ""} {
  error "eco: the register tree's root buffer is missing"
}
set branches {}
foreach load [[[$tree_root findITerm Y] getNet] getITerms] {
  if {[$load isInputSignal]} {
    lappend branches [$load getInst]
  }
}
foreach branch $branches {
  lassign [clock_subtree $branch] buffers sinks
  set mean [mean_arrival $core_registers]
  set late [expr {[mean_arrival $sinks] - $mean}]
  puts [format "eco: branch %s, %d buffers, %d registers, %.1f ps after the mean of %d registers (%.1f ps)" \
    [$branch getName] [llength $buffers] [llength $sinks] $late [llength $core_registers] $mean]
  if {$late <= $late_branch_tolerance} continue
  set swapped 0
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF.*_ASAP7_75t_(L|R)$} $master]} {
      replace_cell [get_cells [$inst getName]] [regsub {_(L|R)$} $master _SL]
      incr swapped
    }
  }
  set late [expr {[mean_arrival $sinks] - [mean_arrival $core_registers]}]
  puts [format "eco: branch %s: %d buffers in SLVT, now %.1f ps after the mean" [$branch getName] $swapped $late]
}

# Clock balance on the routed wires
# The tree was balanced on estimated wires. On the routed ones the partitions' registers and the top's
# drifted apart (west partitions 67 ps after the east ones, the top's registers 52 ps before the west
# partitions, run top-route-2), so stages go ahead of whichever branch is early, with the view's insertion
# delay added to each partition's pin as in the tree's own balance.
set view [open $pipe_views/ltm_pipe_SS.lib]
set text [read $view]
close $view
set inside 0.0
foreach type {min max} {
  set start [string first "timing_type : ${type}_clock_tree_path" $text]
  regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([\d.]+)"\)} $text -> value
  set inside [expr {$inside + $value / 2.0}]
}

proc routed_clock {} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend values [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set result [dict create registers [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ltm_pipe"} continue
    set pin [get_pins [$inst getName]/core_clk]
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    dict set result [$inst getName] [expr {[lindex [dict values $corners] 0] * 1e12 + $::inside}]
  }
  return $result
}

# the net where the register tree and the partitions' branches part
set dbu [$block getDbUnitsPerMicron]
set hub ""
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_spine_(\d+)$} [$inst getName] -> index] && ($hub eq "" || $index > $hub_index)} {
    set hub [[$inst findITerm Y] getNet]
    set hub_index $index
  }
}
proc clock_loads {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
}
set register_loads {}
foreach iterm [clock_loads $hub] {
  if {![string match pipe_clock_* [[$iterm getInst] getName]]} {
    lappend register_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}

set arrivals [routed_clock]
puts "eco: clock before balance [join [lmap {key value} $arrivals { format {%s %.1f} $key $value }] {, }] ps"

# Run top-eco-3 added one stage at a time to whichever branch was earliest, with a tolerance (10 ps) under
# a stage (12 to 20 ps), so the branches overtook each other until the cap of 24 stages, all about 70 ps
# later than before; a count of stages from one trial stage overshot by over 100 ps on the first pass's
# layout, since stages in a row came to about 20 ps each.
proc add_stage {key index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$key eq "registers"} {
    set loads $::register_loads
    set near [[$::hub getFirstOutput] getInst]
  } else {
    set first [[[[$block findInst $key] findITerm core_clk] getNet] getFirstOutput]
    set first [$first getInst]
    while {1} {
      set driver [[[[$first findITerm A] getNet] getFirstOutput] getInst]
      if {![string match pipe_clock_u_pipe* [$driver getName]]} break
      set first $driver
    }
    set loads [list [$first getName]/A]
    set near $first
  }
  lassign [$near getLocation] x y
  lappend ::changed_nets [get_full_name [get_nets -of_objects [lindex [get_pins $loads] 0]]]
  set buffer [get_full_name [insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx24_ASAP7_75t_L \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_balance_${key}_$index -net_name clock_balance_${key}_$index]]
  if {$key eq "registers"} {
    set ::register_loads [list $buffer/A]
  }
}
# In rounds, one stage for each branch more than one and a half stages behind the latest, measured again
# after every round; the latest branch never takes one.
set added 0
set stage_delay 20.0
for {set round 0} {$round < 8} {incr round} {
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set late {}
  dict for {key value} $arrivals {
    if {$target - $value > 1.5 * $stage_delay} {
      lappend late $key
    }
  }
  if {![llength $late]} break
  # After the register tree's SLVT swaps the first stage stopped on an inconsistent parasitics state
  # (EST-0104, run top-spine-6), so the routed wires are read again ahead of it.
  if {$added == 0} {
    refresh_parasitics
  }
  foreach key $late {
    add_stage $key $added
    incr added
  }
  set arrivals [routed_clock]
}
puts "eco: $added clock balance stages"
# The parasitics are made again after the clock gates' and the balance's changes: on the first ones alone
# the next buffer insertion stopped on an inconsistent parasitics state (EST-0104, run top-eco-10).
refresh_parasitics
if {$added} {
  puts "eco: clock after balance (new nets unextracted) [join [lmap {key value} [routed_clock] { format {%s %.1f} $key $value }] {, }] ps"
}

# Partition clock offsets
# Balanced to the registers' mean, run top-final-2 still missed setup by 33.0 ps at SS from pix_in_valid[0] into
# u_pipe0, a crossing of about 150 um, while that partition's input paths held 56 ps of hold slack at FF and its
# output paths 365 ps of setup slack at SS. A partition whose input paths miss setup, while its input paths' hold
# and its output paths' setup leave room for a stage (about 20 ps at SS, 12 ps at FF), takes one more stage on its
# clock, at most two.
proc partition_slacks {name} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_full_name $pin] eq "$name/core_clk"} continue
    lappend inputs $pin
  }
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set result {}
  foreach {key delay side pins} [list setup_in max -to $inputs hold_in min -to $inputs \
      setup_out max -through $outputs hold_out min -through $outputs] {
    set slack 1e9
    foreach path [find_timing_paths -path_delay $delay $side $pins -group_path_count 1 -sort_by_slack] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    dict set result $key $slack
  }
  return $result
}
set offset_stages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ltm_pipe"} continue
  set name [$inst getName]
  for {set stage 0} {$stage < 2} {incr stage} {
    set slacks [partition_slacks $name]
    puts "eco: $name: [join [lmap {key value} $slacks { format {%s %.1f} $key $value }] {, }] ps"
    if {!([dict get $slacks setup_in] < 0 && [dict get $slacks hold_in] >= 30 \
        && [dict get $slacks setup_out] >= 40)} break
    add_stage $name $added
    incr added
    incr offset_stages
    puts "eco: $name takes a clock stage for its input paths' setup"
  }
}
puts "eco: $offset_stages clock offset stages"
if {$offset_stages} {
  refresh_parasitics
}

# whether a point lies in a partition or a memory, or within halo of one
proc in_macro {x y {halo 0}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo \
        && $y <= [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# Port registers' clocks
# The port budgets are referred to the mean clock arrival of the top's registers, and sign-off holds each register
# on a port path to within 5% of the period of that mean. On run top-knots-1's global route the grid stream's
# control registers (u_gs_rx.first, .open, .beat, .gs_ready), east of the third staging memory, shared a leaf net
# with registers west of the second: its buffer stood in the channel between the first two memories, 72 um west of
# its parent's buffer, and their clock ran 41 um back east over the memories, 95.8 ps after the mean at SS; the
# input gs_first then missed hold by 41.6 ps at FF. A core_clk port register whose clock comes more than
# port_tolerance after the mean, on a leaf net whose buffer stands more than port_leaf_distance from it, is taken
# off that net with every other register of the net as far from its buffer, and given a buffer of its own beside
# them, fed from the leaf buffer's own input. A port register that comes more than port_tolerance before the mean
# takes one buffer in front of its clock pin.
set port_tolerance 30.0
set port_leaf_distance 20.0
set core_register_set [dict create]
foreach pin $core_registers {
  dict set core_register_set $pin 1
}
proc core_port_registers {} {
  set found [dict create]
  foreach query [list [list -from [all_inputs -no_clocks] -endpoint_path_count 1] \
      [list -to [all_outputs] -endpoint_path_count 50 -unique_paths_to_endpoint]] {
    foreach path [find_timing_paths {*}$query -path_delay max -group_path_count 100000] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[$pin is_top_level_port]} continue
        set clock_pin [regsub {/[^/]+$} [get_full_name $pin] /CLK]
        if {[dict exists $::core_register_set $clock_pin]} {
          dict set found $clock_pin 1
        }
      }
    }
  }
  return [dict keys $found]
}
proc report_port_registers {label pins} {
  set mean [mean_arrival $::core_registers]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set off [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_pin $pin
    }
  }
  puts [format "eco: port registers %s: %d, furthest %+.1f ps from the mean of %.1f ps (%s)" $label [llength $pins] \
    $worst $mean $worst_pin]
  return $mean
}
set port_pins [core_port_registers]
set mean [report_port_registers "before" $port_pins]
set late_leaves [dict create]
set early_pins {}
foreach pin $port_pins {
  set off [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}]
  if {$off < -$port_tolerance} {
    lappend early_pins $pin
    continue
  }
  if {$off <= $port_tolerance} continue
  set iterm [$block findITerm $pin]
  set leaf [$iterm getNet]
  set driver [[$leaf getFirstOutput] getInst]
  if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] dx dy
  lassign [[$iterm getInst] getLocation] x y
  if {abs($x - $dx) + abs($y - $dy) > $port_leaf_distance * $dbu} {
    dict set late_leaves [$leaf getName] 1
  }
}
set port_leaf_buffers 0
foreach leaf_name [dict keys $late_leaves] {
  set leaf [$block findNet $leaf_name]
  set driver [[$leaf getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  lassign [$driver getLocation] dx dy
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load [$leaf getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $port_leaf_distance * $dbu} {
      lappend far $load
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  if {[in_macro $x $y [expr {3 * $dbu}]]} {
    lassign [[[lindex $far 0] getInst] getLocation] x y
  }
  set name clock_port_leaf_$port_leaf_buffers
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  # the net may not bear the cell's name: a Verilog netlist cannot hold both, and the extraction's pin names
  # (clock_port_leaf_0:74) then read as pins of the cell
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach load $far {
    $load disconnect
    $load connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::changed_nets $leaf_name [$parent getName] [$net getName]
  puts [format "eco: %d registers of %s, over %.0f um from its buffer, take %s at %.1f %.1f um from %s" \
    [llength $far] $leaf_name $port_leaf_distance $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$parent getName]]
  incr port_leaf_buffers
}
foreach pin $early_pins {
  lassign [[[$block findITerm $pin] getInst] getLocation] x y
  lappend ::changed_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
  set buffer [get_full_name [insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_port_delay -net_name clock_port_delay]]
  puts "eco: $pin takes $buffer in front of its clock"
}
puts "eco: [expr {$port_leaf_buffers + [llength $early_pins]}] port register clock buffers"
if {$port_leaf_buffers || [llength $early_pins]} {
  refresh_parasitics
  report_port_registers "after (new nets unextracted)" $port_pins
}

# Clock pins at the end of a long wire
# After the round of run clean-2, ten register clock pins were over the 60 ps limit at TT: 186.1 ps at
# u_ahb_slave.u_core_sync.stage1[1], which the tree tied to a mid-level net of fabric_clk 72 um from its driver,
# and up to 105.6 ps on leaf nets of the register tree. Each register clock pin over clock_sink_slew at the slow
# corner on the first route's wires gets a buffer of its own, halfway between its net's driver and the pin, or
# beside the pin where halfway lies in a partition or a memory or within 3 um of one: in run top-final-2 the buffer
# for u_ahb_slave.u_core_sync.stage1[1] stood in the 12 um channel between two staging memories, and its wire to
# the pin ran 45 um down the channel and back up on M3, at 79.7 ps at TT. The limit is under the sign-off's, since
# the round routes every net again.
set clock_sink_slew 40.0
# the pins are listed first: a changed net is estimated again from its placement, which would hide the others
set slow_sinks {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_sink_slew} {
    lappend slow_sinks [list $pin $slew]
  }
}
set sink_buffers 0
foreach sink $slow_sinks {
  lassign $sink pin slew
  set name [get_full_name $pin]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  if {[llength $driver] == 1 && ![$driver is_top_level_port]} {
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$driver_inst getLocation] dx dy
    set mx [expr {($x + $dx) / 2}]
    set my [expr {($y + $dy) / 2}]
    if {![in_macro $mx $my [expr {3 * $dbu}]]} {
      set x $mx
      set y $my
    }
  }
  set buffer [get_full_name [insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_sink_$sink_buffers -net_name clock_sink_$sink_buffers]]
  puts [format "eco: %s at %.1f ps on %s takes %s" $name $slew [get_full_name [get_nets -of_objects $driver]] $buffer]
  incr sink_buffers
}
puts "eco: $sink_buffers clock sink buffers"

# The buffers' wires are estimated here, and came out longer once routed: in run top-final-2 the register behind
# clock_sink_18 got its clock 57 ps after its leaf buffer at FF, more than the round had reckoned with, and its scan
# input missed hold by 26.8 ps. The registers behind these buffers are repaired with sink_hold_extra more hold
# uncertainty than the SDC's. A pin's uncertainty replaces its clock's, so the setup value is set there too.
set sink_hold_extra 40.0
set sdc_text [read [set sdc_file [open $func_sdc]]]
close $sdc_file
foreach sink $slow_sinks {
  set pin [lindex $sink 0]
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  foreach kind {setup hold} {
    if {![regexp "set_clock_uncertainty -$kind (\\S+) \\\[get_clocks $clock\\\]" $sdc_text -> sdc_uncertainty($kind)]} {
      error "eco: no $kind uncertainty for $clock in $func_sdc"
    }
  }
  set_clock_uncertainty -setup $sdc_uncertainty(setup) $pin
  set_clock_uncertainty -hold [expr {$sdc_uncertainty(hold) + $sink_hold_extra}] $pin
}

# Hold buffers on paths that miss setup
# In run clean-2 the round's hold repair came after its setup repair, and five hold buffers it put on gs_last
# to u_gs_rx.ready, with two from the tree's repair, left that path at -99.1 ps of setup at SS while its hold
# slack at FF stood at +85 ps. A hold buffer on a path that misses setup is taken out when the hold slack through
# its output, less its own delay, stays at or above the margin at both corners.
proc trim_hold_buffers {margin} {
  set tried {}
  set removed 0
  while {1} {
    set candidate ""
    foreach path [find_timing_paths -path_delay max -slack_max 0 -sort_by_slack -group_path_count 200 \
        -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![regexp {^hold\d+$} $name] || $name in $tried} continue
        lappend tried $name
        set input [get_pins $name/A]
        set delay [expr {max([get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise], \
          [get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {[get_property $pin slack_min] - $delay >= $margin} {
          set candidate $name
          break
        }
      }
      if {$candidate ne ""} break
    }
    if {$candidate eq ""} break
    set before [worst_slack -max]
    remove_buffers [get_cells $candidate]
    incr removed
    puts [format "eco: hold buffer %s taken out (worst setup %.1f -> %.1f ps, worst hold %.1f ps)" $candidate \
      $before [worst_slack -max] [worst_slack -min]]
  }
  puts "eco: $removed hold buffers taken out of paths that miss setup"
}

proc report_slacks {label} {
  puts [format "eco: %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $label [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min]]
}

# Hold in shift mode, by the shift mode's own SDC read over the function mode's, as the round's last repair.
# In run clean-2 the round repaired shift hold only between flops, in the function mode's SDC with the scan
# flops' SE held at 1, which has no hold requirement at the scan inputs, and shift mode missed hold by 94.9 ps
# at SS from scan_in[17] to u_gs_rx.data[79]/SI. Each SDC sets the same exceptions on the resets and crossings,
# which the later one overrides; the function mode's exceptions on the scan ports are taken off by hand. A
# first try without that (run top-eco-8, stopped) left the function mode's bound of one core period on the scan
# inputs under the shift mode's input delay of 3 ns, so that the hold repair, which keeps setup, fixed none of
# the 10 shift misses. Shift mode must then have no setup miss. The session does not go back to function mode:
# an input delay given with a reference pin cannot be taken off again, and nothing after this step times.
proc repair_shift_hold {margin} {
  read_built_constraints {} constraints/ltm_top_shift.sdc
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  report_slacks "shift mode before its hold repair"
  if {[worst_slack -max] < 0} {
    error "eco: shift mode misses setup, so function-mode constraints are left over"
  }
  repair_timing -hold -hold_margin $margin -verbose
  report_slacks "shift mode after its hold repair"
}

# New and rerouted nets come back longer than the estimate, so slew is repaired with a margin. Setup comes
# first, then hold in function mode; then the hold buffers on paths that miss setup come out again, setup is
# repaired once more with the hold buffers kept, and the last function-mode hold repair adds none that would
# miss setup. Shift-mode hold comes last. repair_design passes over nets held by case analysis, so the test
# inputs are freed while it runs.
proc repair_design_free {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# The round's own view of setup was -56.5 ps in run clean-2 and the routed result -99.1 ps, so setup is
# repaired with a margin of 15 ps. In run top-final-4 the round's own view ended at -4.5 ps and sign-off found
# -17.9 ps (u_core_reset_sync.stage2 to u_regfile.step_x[0][1], at least 13.4 ps under that view) and -7.6 ps
# (gs_last to u_gs_rx.ready). A margin of 25 ps was tried (in the first start of run clean-3): the repair took
# another course after its 10th move, took no buffer out, and stopped at -40.3 ps on u_pipe3/cfg_enable,
# where with 15 ps it had reached +10.0 ps; so the margin stays 15 ps.
set setup_margin 15
# In run top-final-2 the round's own view left hold at +10.0 ps, its margin, and sign-off found 55 endpoints at FF
# short by up to 3 ps besides the one behind a clock sink buffer, so the margin is 15 ps.
set hold_margin 15
# Shift mode has 6.4 ns of setup slack (run top-final-4), and there sign-off found hold 2.3 ps short at FF on
# scan_in[8] to scan_in[11] into u_pipe2, which the round's own view had left at its 15 ps margin: 17.3 ps
# between the two. Shift-mode hold is repaired with a margin of 25 ps. With 30 ps (first start of run clean-3)
# the repair put 1,198 hold buffers on the scan paths, against 43 with 15 ps.
set shift_hold_margin 25
repair_design_free -slew_margin 20 -verbose
report_slacks "after the slew repair"
repair_timing -setup -setup_margin $setup_margin -verbose
report_slacks "after the setup repair"
repair_timing -hold -hold_margin $hold_margin -verbose
report_slacks "after the hold repair"
trim_hold_buffers $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
report_slacks "after the second setup repair"
repair_timing -hold -hold_margin $hold_margin -verbose
repair_design_free -slew_margin 20
# In run top-eco-14 this last slew repair took the round's own setup from +10.0 ps to -4.5 ps and nothing after
# it repaired setup, so setup is repaired once more without taking buffers out, and hold after it.
report_slacks "function mode after the last slew repair"
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_slacks "function mode after the last repair"
repair_shift_hold $shift_hold_margin

# New cells inside a fence join it, or the placer must take them out of it: one hold buffer found no
# site within reach of the north row strip (DPL-0036, run top-eco-2).
set joined 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        incr joined
      }
    }
  }
}
puts "eco: $joined new cells joined their fence"
detailed_placement

# The round routes the whole top again: every signal wire is taken off, and the global and detailed routers
# run as in the stage's own route. The incremental global route did not serve. Run top-eco-3 sent the nets of
# every cell within 1 um of a change back to it, 49,773 of the top's 70,909 nets, whose detailed route then
# took almost five hours without ending (81 shorts on M6 after 24 passes). With only the nets of changed
# cells (11,922 in run top-eco-4) it had not ended after two hours with the default 50 overflow passes, nor
# in run top-eco-5 after over an hour and a half with 20; on the third pass's layout (12,734 nets, run
# top-eco-6) it was still in the router's maze routing after half an hour with 3 passes, and with 0 passes
# (run top-eco-7) it was in the maze routing too. The stage's global route from scratch takes about 11
# minutes and its detailed route about an hour (run clean-2). The routes themselves then change everywhere,
# so the repair's margins (20 ps of slew) also cover the difference between the old and the new wires.
proc unroute {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set changed_cells 0
dict for {name state} [snapshot $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed_cells
  }
}
puts "eco: $changed_cells cells new, moved or resized"
set unrouted 0
foreach net [$block getNets] {
  incr unrouted [unroute $net]
}
puts "eco: $unrouted nets unrouted"
pin_access
# With 20 overflow passes, as the stage's own route, the round's route of run top-knots-1 ended at 197 overflow
# (M6 186, over the staging memories), and its detailed route then put short jogs on M8 on 94 nets, one of them
# an M8 spacing marker at sign-off. The same global route on that round's database with 60 passes ended at no
# overflow after 25 of them and 905,382 um of wire against 912,972 um (scratch run top-eco-grt60-1).
global_route -congestion_iterations 60 -congestion_report_file $reports/eco_congestion.rpt -allow_congestion -verbose

filler_placement -prefix FILL_ $fill
global_connect
check_placement -verbose

# the global router's M8 guides above M7 ones are dropped for the detailed router, as in route.tcl
set dropped 0
foreach net [$block getNets] {
  set below {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M7"} {
      set box [$guide getBox]
      lappend below [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M8"} continue
    set box [$guide getBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $below} {
      error "eco: [$net getName] has an M8 guide without an M7 guide below it"
    }
    odb::dbGuide_destroy $guide
    incr dropped
  }
}
puts "eco: $dropped M8 guides dropped"

# The database before the detailed route, with its guides, for a detailed route on its own.
write_db $build/${eco_to}_guides.odb

# a pin left without access stops the router; its nets are unrouted too and it runs again. The detailed router
# takes its layers from set_routing_layers alone: its own -top_routing_layer is refused as deprecated
# (DRT-0510, run top-eco-11), and with M2 to M7 set here it still left wire on M8 on 65 nets (run clean-2).
set_routing_layers -signal M2-M7 -clock M6-M7
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route -output_drc $reports/eco_drc.rpt \
      -droute_end_iter 64 -verbose 1]}]} {
    break
  }
  if {$attempt == 8 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    error "eco: detailed routing failed"
  }
  set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
  foreach iterm [$inst getITerms] {
    unroute [$iterm getNet]
  }
  puts "eco: $pin had no access; its cell's nets unrouted"
}
write_db $build/$eco_to.odb

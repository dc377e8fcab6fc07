source flow/ltm_top/setup.tcl
source flow/ltm_top/corners.tcl
read_top_design $build/3_stitch.odb
trunk_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The partitions' registers are clocked well after their clock pin, and the builder's own balance of them
# put the top's registers at 620 ps. The partitions are taken off for the build and get a trunk of their
# own, and the register tree is then delayed to meet them. The staging memories are taken off too and hung
# on the register tree after it, since the builder would give them a macro tree clocked far ahead.
set clock [[$block findBTerm core_clk] getNet]
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ltm_pipe { set pin [$inst findITerm core_clk] }
    fakeram_256x128 { set pin [$inst findITerm clk] }
    default { continue }
  }
  if {[$pin getNet] ne $clock} {
    error "cts: [$inst getName] is not clocked by core_clk"
  }
  $pin disconnect
  if {[[$inst getMaster] getName] eq "ltm_pipe"} {
    lappend partitions $inst
  } else {
    lappend memories $inst
  }
}

# a buffer at x, y (um) whose input is on net and whose output takes over the given loads
proc insert_stage {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set master [$buffer getMaster]
  $buffer setLocation [expr {round($x * 1000) - [$master getWidth] / 2}] [expr {round($y * 1000) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc loads_of {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Repeaters from x0, y0 to x1, y1, at most limit um apart, the last one at the end; returns the last net.
proc repeated_path {net x0 y0 x1 y1 limit name} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $limit)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set net [insert_stage $net {} BUFx24_ASAP7_75t_L ${name}_$index $x $y]
  }
  return $net
}

# Core trunk
# The port is on the west edge, and the registers and the partitions' pins are spread along the spine.
# Repeaters take the clock from a buffer beside the port to a hub at the die's centre, where the register
# tree and the partitions' branches part, so that most of the path is common to both.
set pipe_pins [lmap partition $partitions { $partition findITerm core_clk }]
set rows [lmap pin $pipe_pins { lindex [pin_center $pin] 1 }]
set middle [expr {([tcl::mathfunc::min {*}$rows] + [tcl::mathfunc::max {*}$rows]) / 2.0}]
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2000.0}]
set trunk_limit 100.0
lassign [pin_center [$block findBTerm core_clk]] port_x port_y
set root(core_clk) [insert_stage $clock [loads_of $clock] BUFx24_ASAP7_75t_L core_clk_port_buffer [expr {$port_x + 3}] $port_y]
set sinks [loads_of $root(core_clk)]
# The port stands in line with the staging memories, and a trunk drawn straight across them met detours on
# M6, the only horizontal layer over a memory (172 ps for one 81 um stage, run top-route-2). It runs along
# the port's row past the memories' east edge, then to the hub.
set memory_east 0
foreach memory $memories {
  set memory_east [expr {max($memory_east, [[$memory getBBox] xMax] / 1000.0)}]
}
set bend_x [expr {$memory_east + 8}]
set bend [repeated_path $root(core_clk) [expr {$port_x + 3}] $port_y $bend_x $port_y $trunk_limit core_clk_west]
set hub [repeated_path $bend $bend_x $port_y $center $middle $trunk_limit core_clk_spine]
foreach sink $sinks {
  $sink disconnect
  $sink connect $hub
}

# Clock gates
# The placer puts each clock gate beside the logic of its enable, 30 to 107 um from the centre of the
# registers it clocks (u_regfile.u_knot_clock_gate.u_icg: 107 um, read on run top-route-3's stitched
# placement). The builder roots each gated tree at that centre, so the gate, an ICGx1, drove a long net to
# its root buffer: after routing all 19 gates were over 40 ps at SS, and the register file's two stayed at
# 102 and 123 ps as ICGx5 (run top-eco-3), which set the top's worst hold (-136 ps at FF, the register
# file's step registers) and setup paths. Each gate moves to the centre of its registers' clock pins; its
# enable, a data path, takes the distance instead, and the legalization below finds it a site.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set loads [loads_of [[$inst findITerm GCLK] getNet]]
  if {[llength $loads] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [pin_center $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] old_x old_y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  puts [format "cts: %s moved %.1f um to the centre of its %d registers" [$inst getName] \
    [expr {abs($x - $old_x / double($dbu)) + abs($y - $old_y / double($dbu))}] [llength $loads]]
  incr moved_gates
}
detailed_placement
puts "cts: $moved_gates clock gates moved"

configure_cts_characterization -max_slew 40
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 50 -no_obstruction_aware -repair_clock_nets

# fabric_clk stays in the spine's west half, and a buffer beside its port drives the builder's root
set net [[$block findBTerm fabric_clk] getNet]
lassign [pin_center [$block findBTerm fabric_clk]] x y
insert_stage $net [loads_of $net] BUFx24_ASAP7_75t_L fabric_clk_port_buffer [expr {$x + 3}] $y

# Partition branches
# From the hub, a repeated branch to each partition's pin, ending beside the pin at the spine's edge, so that
# the four branches are alike in length. A branch that ended in the spine's middle beside a western pin ran
# across the memories and came 67 ps later than the eastern ones (run top-route-2).
set branch_inputs {}
foreach pin $pipe_pins {
  lassign [pin_center $pin] x y
  set y [expr {$y < $middle ? $y + 3 : $y - 3}]
  set name pipe_clock_[[$pin getInst] getName]
  $pin connect [repeated_path $hub $center $middle $x $y $trunk_limit $name]
  lappend branch_inputs [[$block findInst ${name}_1] findITerm A]
}

# leaf buffers: buffers that clock registers with only buffers above them
proc on_ungated_tree {inst port} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}
set ungated {}
dict for {name inst} $leaves {
  if {[on_ungated_tree $inst core_clk]} {
    lappend ungated $inst
  }
}
puts "cts: [dict size $leaves] leaf buffers, [llength $ungated] on the ungated core_clk tree"

# Each memory gets a twin of the nearest such leaf buffer, fed from the same net and placed beside the
# memory's clock pin, so that it is clocked with the registers around it.
set index 0
foreach memory $memories {
  set pin [$memory findITerm clk]
  lassign [pin_center $pin] x y
  set memory_box [$memory getBBox]
  set x [expr {$x * 1000 < ([$memory_box xMin] + [$memory_box xMax]) / 2 ? [$memory_box xMin] / 1000.0 - 1.5 \
    : [$memory_box xMax] / 1000.0 + 1.5}]
  set nearest ""
  set best 0
  foreach leaf $ungated {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x / 1000.0 - $x) + abs($leaf_y / 1000.0 - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  $pin connect [insert_stage [[$nearest findITerm A] getNet] {} [[$nearest getMaster] getName] \
    memory_clock_buffer_$index $x $y]
  puts [format "cts: %s beside %s (%.1f um away)" [$memory getName] [$nearest getName] $best]
  incr index
}

# Balance
# The partitions' registers follow their pin by the view's insertion delay, midway between its shortest
# and longest clock tree path. Stages of delay go ahead of whichever tree is early, the register tree
# after the port buffer or the partition trunk after its first buffer, until the two means are within
# half a stage.
set view [open $pipe_views/ltm_pipe_SS.lib]
set text [read $view]
close $view
set inside 0.0
foreach type {min max} {
  set start [string first "timing_type : ${type}_clock_tree_path" $text]
  regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([\d.]+)"\)} $text -> value
  set inside [expr {$inside + $value / 2.0}]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set pipe_sta_pins [lmap pin $pipe_pins { get_pins [[$pin getInst] getName]/core_clk }]
proc clock_means {} {
  estimate_parasitics -placement
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend values [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set registers [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set values {}
  foreach pin $::pipe_sta_pins {
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    lappend values [expr {[lindex [dict values $corners] 0] * 1e12 + $::inside}]
  }
  set partitions [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "cts: registers %.1f ps, partitions' registers %.1f ps (%s)" $registers $partitions \
    [join [lmap value $values { format %.1f $value }] {, }]]
  return [list $registers $partitions]
}

set stage_delay 26.0
set register_side $hub
set register_loads [lmap load [loads_of $hub] { expr {$load in $branch_inputs ? [continue] : $load} }]
set pipe_side $hub
set pipe_loads $branch_inputs
for {set index 0} {$index < 30} {incr index} {
  lassign [clock_means] registers pipes
  set gap [expr {$pipes - $registers}]
  if {abs($gap) <= $stage_delay / 2} {
    break
  }
  if {$gap > 0} {
    set register_side [insert_stage $register_side $register_loads BUFx24_ASAP7_75t_L register_clock_delay_$index \
      [expr {$center - 3}] [expr {$middle + 1}]]
    set register_loads [loads_of $register_side]
  } else {
    set pipe_side [insert_stage $pipe_side $pipe_loads BUFx24_ASAP7_75t_L pipe_clock_delay_$index \
      [expr {$center + 3}] [expr {$middle + 1}]]
    set pipe_loads [loads_of $pipe_side]
  }
}
global_connect
detailed_placement
check_placement -verbose
clock_means
write_db $build/4_1_cts.odb

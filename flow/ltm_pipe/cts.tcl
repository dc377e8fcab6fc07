source flow/ltm_pipe/settings.tcl
source flow/ltm_pipe/corners.tcl
read_db $build/3_stitch.odb

# the slow corner alone: with two, the builder finds no master for its dummy loads (CTS-0118)
load_timing WC
trunk_layers

set block [ord::get_db_block]
set db [ord::get_db]

# The tree builder gives the memories a tree of their own, clocked well before the registers.
# Their clock pins are taken off for the build and hung on the register tree after it.
set clock [[$block findBTerm core_clk] getNet]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock} {
      error "cts: [$inst getName] is not clocked by core_clk"
    }
    $pin disconnect
    lappend memories $inst
  }
}

# The registers behind each window gate lie in the gaps and channels between the memories,
# 90 um across, and a leaf of their tree joining two sides of a memory was routed around it
# (200 um for a 35 um box). A gate whose registers span gaps or 60 um is cloned for each group
# of them within one gap and 30 um, and the builder gives each clone a small tree of its own.
set memory_boxes {}
foreach memory $memories {
  lappend memory_boxes [$memory getBBox]
}
proc region_of {x y} {
  set region 0
  foreach box $::memory_boxes {
    if {$y <= [$box yMax] && [$box xMax] <= $x} {
      incr region
    }
  }
  return $region
}

proc clusters {sinks limit} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $limit} {
    return [list $sinks]
  }
  set sinks [lsort -integer -index [expr {$width > $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [clusters [lrange $sinks 0 [expr {$half - 1}]] $limit] [clusters [lrange $sinks $half end] $limit]]
}

proc place_at_middle {inst sinks} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks]))}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set regions {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      dict lappend regions [region_of $x $y] [list $x $y $iterm]
    }
  }
  set all [concat {*}[dict values $regions]]
  if {[dict size $regions] == 1 && [llength [clusters $all [expr {60 * $dbu}]]] == 1} {
    continue
  }
  set groups {}
  dict for {region sinks} $regions {
    lappend groups {*}[clusters $sinks [expr {30 * $dbu}]]
  }
  place_at_middle $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
    set net [odb::dbNet_create $block [$output getName]_clone_$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    place_at_middle $clone $group
    incr clones
  }
}
puts "cts: [llength $gates] clock gates, $clones clones"
global_connect
detailed_placement

# The builder characterizes its buffers up to Liberty's slew limit, far above the clock's 60 ps;
# routed trunks come out longer than its estimate, hence the lower target and the repeaters.
configure_cts_characterization -max_slew 40
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 25 -distance_between_buffers 50 -repair_clock_nets

# The root and the builder's delay buffer stand 75 um from the clock pin, which takes the
# port's driver over the 60 ps clock limit; a buffer beside the pin drives them.
set pin_box [[$block findBTerm core_clk] getBBox]
set buffer [insert_buffer -net core_clk -buffer_cell BUFx24_ASAP7_75t_L -buffer_name core_clk_buffer \
  -net_name core_clk_buffered -location [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMin] / 1000.0 - 2}]]]
[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK

# A leaf of registers or gates that joins two gaps between memories, or is wider than 40 um,
# is split, each further part on a twin of its buffer fed from the same net; so is a trunk net
# wider than 60 um, as those of the gates' tree came out of global routing at 220 um on one
# buffer, twice the builder's estimate. The builder's dummy loads stay on the first part.
proc clock_sinks {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {!($pin eq "CLK" && ([string match SDFH* $master] || [string match ICG* $master]))
        && !($pin eq "A" && [string match BUF* $master])} {
      return {}
    }
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $x $y $iterm $pin]
  }
  return $sinks
}

set split_count 0
set parents {}
foreach net [$block getNets] {
  set sinks [clock_sinks $net]
  if {[llength $sinks] < 2} {
    continue
  }
  if {[lsearch -exact -index 3 $sinks A] >= 0} {
    set groups [clusters $sinks [expr {60 * $dbu}]]
  } else {
    set parts {}
    foreach sink $sinks {
      dict lappend parts [region_of {*}[lrange $sink 0 1]] $sink
    }
    set groups {}
    dict for {region part} $parts {
      lappend groups {*}[clusters $part [expr {40 * $dbu}]]
    }
  }
  set buffer [[$net getFirstOutput] getInst]
  foreach group [lrange $groups 1 end] {
    set twin [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$split_count]
    set twin_net [odb::dbNet_create $block clknet_split_$split_count]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink $group {
      [lindex $sink 2] connect $twin_net
    }
    place_at_middle $twin $group
    incr split_count
  }
  if {[llength $groups] > 1} {
    place_at_middle $buffer [lindex $groups 0]
    dict set parents [[[$buffer findITerm A] getNet] getName] 1
  }
}

# the nets that feed the twins drive more and further; their buffers go to the largest size
set largest [$db findMaster BUFx24_ASAP7_75t_L]
foreach name [dict keys $parents] {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL" && [string match BUFx12* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster $largest
  }
}
puts "cts: $split_count clock buffers added by splitting"

# leaf buffers of the ungated tree: buffers that clock registers with only buffers above them
proc on_ungated_tree {inst clock} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $clock} {
      return 1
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
  if {[on_ungated_tree $inst $clock]} {
    lappend ungated $inst
  }
}
puts "cts: [dict size $leaves] leaf buffers, [llength $ungated] on the ungated tree"

# Each memory gets a twin of the nearest such leaf buffer, fed from the same net and placed
# above the memory's clock pin, so that it is clocked with the registers around it.
set halo [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
set index 0
foreach memory $memories {
  set pin [$memory findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$memory getBBox] yMax] + $halo}]
  set nearest ""
  set best 0
  foreach leaf $ungated {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s (%.1f um away)" [$memory getName] [$buffer getName] \
    [$nearest getName] [expr {$best / 1000.0}]]
  incr index
}
global_connect
detailed_placement
check_placement -verbose
write_db $build/4_1_cts.odb

set odb $::env(PG_ODB)
set sdc $::env(PG_SDC)
set spef [expr {[info exists ::env(PG_SPEF)] ? $::env(PG_SPEF) : ""}]
set partition_lib $::env(PG_PARTITION_LIB)
set partition_master $::env(PG_PARTITION_MASTER)
set partition_power [expr {[info exists ::env(PG_PARTITION_POWER)] ? $::env(PG_PARTITION_POWER) : ""}]
set activity [expr {[info exists ::env(PG_ACTIVITY)] ? $::env(PG_ACTIVITY) : 0.1}]
set out $::env(PG_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set nets {VDD VSS}
set start [clock seconds]

proc note {message} {
  puts "pg_network: $message ([expr {[clock seconds] - $::start}] s)"
}

# stale outputs
file mkdir $out
foreach name {VDD.sp VSS.sp power.csv terminals.csv geometry.txt} {
  file delete -force $out/$name
}

# partition power
set file [open $partition_lib]
set partition_liberty_power [regexp {(?:leakage_power|internal_power)\s*\(} [read $file]]
close $file
if {$partition_liberty_power} {
  note "partition power from $partition_lib"
} elseif {$partition_power ne ""} {
  note "$partition_lib carries no power; partition power given as $partition_power W"
} else {
  error "$partition_lib carries no power and PG_PARTITION_POWER is not set"
}

# typical corner
set libs [lsort [glob $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*]]
if {[llength $libs] != 15} {
  error "expected 15 typical cell libraries, found [llength $libs]"
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $partition_lib
read_db $odb
# the SDC sources its helpers by paths relative to the repository's root, the working directory
read_sdc $sdc
note "read [file tail $odb] and [file tail $sdc]"
if {$spef ne ""} {
  read_spef $spef
  note "read [file tail $spef]"
} else {
  note "no parasitics, switching power from pin loads only"
}

# supply network resistance
# setRC.tcl gives kOhm per um of a minimum-width wire and kOhm per cut; the database wants Ohm per square
# and Ohm per cut. setRC.tcl has no M8 and M9, so they take M7's sheet resistance; a via without a value
# would take V7's.
set tech [ord::get_db_tech]
set per_um {}
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $line -> name value]} {
    dict set per_um $name $value
  }
}
close $rc
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ohms {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set source [expr {[dict exists $per_um $name] ? $name : "M7"}]
  set width [expr {double([[$tech findLayer $source] getWidth]) / $dbu}]
  dict set ohms $name [expr {[dict get $per_um $source] * 1000 * $width}]
}
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
  set source [expr {[dict exists $per_um $name] ? $name : "V7"}]
  dict set ohms $name [expr {[dict get $per_um $source] * 1000}]
}
dict for {name value} $ohms {
  [$tech findLayer $name] setResistance $value
  note [format "%s %.6g Ohm %s" $name $value [expr {[string match V* $name] ? "per cut" : "per square"}]]
}

# networks
# write_pg_spice without a solved grid stops with 'map::at' when it comes to the current sinks, after
# the whole resistive network is written; the reader checks that the network ends with the sinks' header.
foreach net $nets {
  if {[catch {write_pg_spice -net $net $out/$net.sp} message] && $message ne "map::at"} {
    error "write_pg_spice $net: $message"
  }
  if {![file exists $out/$net.sp]} {
    error "write_pg_spice $net wrote no netlist"
  }
  note "wrote $net.sp"
}

# instance power
# No switching activity of the design is available here, so every net but the clocks toggles at
# PG_ACTIVITY (default 0.1) per clock cycle, high half the time.
set_power_activity -global -activity $activity -duty 0.5
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set csv [open $out/power.csv w]
puts $csv "instance,master,power,origin"
set total 0.0
set partitions {}
foreach inst [$block getInsts] {
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq "" || [get_lib_cells -quiet -of_objects $cell] eq ""} {
    continue
  }
  set power [lindex [sta::instance_power $cell $scene] 3]
  set origin liberty
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
    if {!$partition_liberty_power} {
      note [format "%s %.6g W given, in place of %.6g W of the top's nets it drives" \
        [$inst getName] $partition_power $power]
      set power $partition_power
      set origin given
    }
  }
  puts $csv [format "%s,%s,%.6e,%s" [$inst getName] [[$inst getMaster] getName] $power $origin]
  set total [expr {$total + $power}]
}
close $csv
note [format "total power %.6f W, %d partitions" $total [llength $partitions]]
if {![llength $partitions]} {
  error "no instance of $partition_master"
}

# supply terminals
# psm names each supply terminal's node after the first routing layer and the terminal's mean point.
set base [[$tech findRoutingLayer 1] getName]
set csv [open $out/terminals.csv w]
puts $csv "net,instance,node"
foreach net $nets {
  foreach iterm [[$block findNet $net] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced] || [[$iterm getBBox] isInverted]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      puts $csv "$net,[$inst getName],ITermNode_${base}_${x}_$y"
    }
  }
}
close $csv

# supply geometry in um: the top's supply pins, each partition's outline and supply pin shapes
set geometry [open $out/geometry.txt w]
puts $geometry [format "voltage %.6f" [[sta::default_operating_conditions] voltage]]
puts $geometry "dbu $dbu"
puts $geometry "parasitics [expr {$spef eq "" ? "none" : $spef}]"
foreach net $nets {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $geometry [format "pin %s %s %.4f %.4f %.4f %.4f" $net [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
foreach inst $partitions {
  set box [$inst getBBox]
  puts $geometry [format "outline %s %.4f %.4f %.4f %.4f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach net $nets {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        puts $geometry [format "partition_pin %s %s %s %.4f %.4f %.4f %.4f" [$inst getName] $net \
          [$layer getName] [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
          [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
      }
    }
  }
}
puts $geometry "end"
close $geometry
note "wrote $out"

# The SDC is read at the global level and sets names of its own (tag, library, core_outside),
# so this script keeps its state in a namespace.
namespace eval flat {
  variable corner $::env(FLAT_CORNER)
  variable mode $::env(FLAT_MODE)
  variable out $::env(FLAT_OUT)
  variable tag ${mode}_$corner
  variable top_unannotated [expr {[info exists ::env(FLAT_TOP_UNANNOTATED)] && $::env(FLAT_TOP_UNANNOTATED) eq "1"}]
  variable failures {}
  variable start [clock seconds]
  variable pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
}
file mkdir $flat::out

# Only a status file that ends in PASS is a pass, so a crash or an early exit leaves the run failed.
proc flat::finish {} {
  variable failures
  set status [open $flat::out/$flat::tag.status w]
  foreach failure $failures { puts $status "FAIL $failure" }
  if {$flat::top_unannotated} {
    puts $status "NOT A PASS: development run, the top's nets have no parasitics"
    set code 3
  } elseif {[llength $failures]} {
    puts $status "FAIL"
    set code 1
  } else {
    puts $status "PASS"
    set code 0
  }
  close $status
  set verdict [expr {$code == 0 ? "PASS" : $code == 3 ? "NOT A PASS" : "FAIL"}]
  set line [expr {[info exists ::flat::line] ? $::flat::line : "$::flat::mode $::flat::corner: no timing"}]
  puts "flat_timing: $verdict $line"
  set summary [open $flat::out/$flat::tag.line w]
  puts $summary $line
  close $summary
  exit $code
}

proc direction_of_port {port} {
  return [get_property $port direction]
}

# a port's net carries the port's name in these netlists
proc input_port_has_loads {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

proc flat::fail {message} {
  puts "flat_timing: FAIL $message"
  lappend flat::failures $message
}

proc flat::note {message} {
  puts "flat_timing: $message ([expr {[clock seconds] - $flat::start}] s)"
}

proc flat::require {path what} {
  if {![file readable $path]} {
    fail "missing $what: $path"
  }
}

# output of a report command in a file of its own, returned as lines
proc flat::capture {name script} {
  set path $flat::out/${flat::tag}_$name.txt
  sta::redirect_file_begin $path
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# where a path starts or ends: top, or the partition that holds the pin
proc flat::side_of_name {name} {
  if {[regexp {^(u_pipe[0-3])/} $name -> pipe]} {
    return $pipe
  }
  return top
}

proc flat::side {pin} {
  return [side_of_name [get_full_name $pin]]
}

proc flat::crossing {from to} {
  if {$from eq "top" && $to eq "top"} { return inside_top }
  if {$from eq "top"} { return top_to_partition }
  if {$to eq "top"} { return partition_to_top }
  if {$from eq $to} { return inside_partition }
  return partition_to_partition
}

proc flat::run {} {
  variable corner
  variable mode
  variable pipes

  # inputs
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend libs $nldm/asap7sc7p5t_$name
    }
  }
  lappend libs $nldm/fakeram_256x128.lib
  set sdc constraints/ltm_top_$mode.sdc
  foreach lib $libs { require $lib "Liberty" }
  require $::env(FLAT_TOP_NETLIST) "top netlist"
  require $::env(FLAT_PIPE_NETLIST) "partition netlist"
  require $::env(FLAT_PIPE_SPEF) "partition parasitics"
  require $sdc "constraints"
  if {!$flat::top_unannotated} {
    require $::env(FLAT_TOP_SPEF) "top parasitics"
  }
  if {[llength $flat::failures]} {
    return
  }

  # link
  foreach lib $libs { read_liberty $lib }
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_PIPE_NETLIST)
  if {![link_design ltm_top]} {
    fail "link: ltm_top did not link"
    return
  }
  foreach pipe $pipes {
    set instance [get_cells -quiet $pipe]
    if {$instance eq "" || [get_property $instance ref_name] ne "ltm_pipe"
        || ![get_property $instance is_hierarchical] || [get_cells -quiet $pipe/*] eq ""} {
      fail "link: $pipe is not a linked instance of ltm_pipe"
    }
  }
  set leaves 0
  set references {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
      dict incr references [get_property $cell ref_name]
      incr leaves
    }
  }
  dict for {reference count} $references {
    if {[get_lib_cells -quiet */$reference] eq ""} {
      fail "link: $count instances of $reference have no Liberty cell"
    }
  }
  note "linked $leaves cells"
  if {[llength $flat::failures]} {
    return
  }

  # parasitics
  # The top goes first. A read at the top replaces the whole network of each net it names, and a
  # read under -path joins the partition's half of a port net to the top's half.
  if {!$flat::top_unannotated} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  foreach pipe $::env(FLAT_PIPE_PATHS) {
    read_spef -path $pipe $::env(FLAT_PIPE_SPEF)
  }
  note "parasitics read"

  # constraints
  # The port budgets follow the registers' clock arrival, so the tree counts as built and the
  # parasitics come first. The SDC sources the automotive derates itself.
  set ::clock_tree_built 1
  set lines [capture constraints { read_sdc $sdc }]
  set_propagated_clock [all_clocks]

  # The SDC bounds the reset to each partition's reset pin, a leaf pin of the top alone. Flat, that
  # pin is hierarchical and OpenSTA drops the bound (warning 1551). The line before it, from the reset
  # ports to every asynchronous pin, then bounds the whole path to the partition's synchronizer.
  foreach line $lines {
    if {[regexp {^Warning 1551: .*'u_pipe[0-3]/core_rst_n' is not a valid endpoint\.$} $line]} continue
    if {[regexp {^(Warning|Error)} $line]} {
      fail "constraints: $line"
    }
  }
  set role [expr {[info exists ::automotive_role] ? $::automotive_role : "none"}]
  if {$role ne [dict get {SS slow FF fast} $corner]} {
    fail "derates: corner role $role at $corner"
  }
  foreach {key pin} [array get ::clock_arrival::chosen] {
    note "port budgets of [lindex [split $key ,] 0] refer to [get_full_name $pin]"
  }
  note "constraints read"

  # parasitic annotation
  # A driver without parasitics counts against its own side, a load without them against the side
  # of its net, which is the top for a net that crosses into a partition. The outputs of the tree's
  # dummy loads have no net and need none.
  set lines [capture annotation { report_parasitic_annotation -report_unannotated }]
  set section ""
  set dangling 0
  set unread 0
  set missing {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section [lindex $kind 0]
      set counted($section) $count
      set listed($section) 0
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      incr listed($section)
      set pin [get_pins -quiet $name]
      set port [get_ports -quiet $name]
      if {$pin ne "" && [$pin net] eq "NULL"} {
        incr dangling
      } elseif {$port ne "" && [direction_of_port $port] eq "input" && ![input_port_has_loads $port]} {
        # an input that the design never reads has no wire
        incr unread
      } else {
        dict incr missing [side_of_name $name]
      }
    } elseif {$section eq "partially" && [regexp {^ (\S+)$} $line -> name]} {
      incr listed($section)
      set driver [side_of_name $name]
    } elseif {$section eq "partially" && [regexp {^  (\S+)$} $line -> name]} {
      dict incr missing [expr {[side_of_name $name] eq $driver ? $driver : "top"}]
    } else {
      fail "annotation: unparsed line '$line'"
    }
  }
  foreach {section kind} {unannotated unannotated partially "partially unannotated"} {
    if {![info exists counted($section)]} {
      fail "annotation: no count of $kind drivers"
    } elseif {$counted($section) != $listed($section)} {
      fail "annotation: $counted($section) $kind drivers counted, $listed($section) listed"
    }
  }
  note "annotation: pins without parasitics by side {$missing}, $dangling dangling outputs, $unread unread inputs"
  dict for {where count} $missing {
    if {$where eq "top" && $flat::top_unannotated} continue
    fail "annotation: $count pins in $where without parasitics"
  }

  # unconstrained endpoints
  # An endpoint reached only from an unclocked port under set_max_delay (the scan chains' first flops in
  # function mode) is listed as unconstrained, so each listed endpoint is accepted when its worst path has a
  # finite required time.
  set lines [capture unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }]
  set bounded 0
  set open_ends {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
      continue
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set paths [find_timing_paths -to [get_pins $name] -path_delay max]
      if {[llength $paths] && [[lindex $paths 0] slack] < 1e20} {
        incr bounded
      } else {
        lappend open_ends $name
      }
    } elseif {[regexp {^Warning: There (?:is|are) (.*)\.$} $line -> what]} {
      fail "constraints: $what"
    } elseif {$line ne ""} {
      fail "constraints: unparsed line '$line'"
    }
  }
  if {[llength $open_ends]} {
    fail "constraints: [llength $open_ends] unconstrained endpoints ([lindex $open_ends 0] and others)"
  }
  note "constraints: $bounded endpoints bounded by a path delay only"
  note "endpoints checked"

  # path groups by the side each path starts and ends on
  set top_cells {}
  foreach cell [get_cells *] {
    if {[lsearch -exact $pipes [get_full_name $cell]] < 0} {
      lappend top_cells $cell
    }
  }
  set top_starts [concat $top_cells [all_inputs]]
  set top_ends [concat $top_cells [all_outputs]]
  group_path -name inside_top -from $top_starts -to $top_ends
  foreach pipe $pipes {
    set cells [get_cells $pipe/*]
    group_path -name top_to_partition -from $top_starts -to $cells
    group_path -name partition_to_top -from $cells -to $top_ends
    group_path -name inside_partition -from $cells -to $cells
    foreach other $pipes {
      if {$other ne $pipe} {
        group_path -name partition_to_partition -from $cells -to [get_cells $other/*]
      }
    }
  }
  note "path groups set"

  # worst slack of every endpoint, by capture clock and by group
  set worst {}
  set count {}
  set violations {}
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    note "$check: [llength $ends] paths"
    foreach end $ends {
      set slack [get_property $end slack]
      set clock [get_property $end endpoint_clock]
      set clock [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      set group [crossing [side [get_property $end startpoint]] [side [get_property $end endpoint]]]
      foreach key [list [list $check clock $clock] [list $check group $group] [list $check all all]] {
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
        dict incr count $key
        dict incr violations $key 0
        if {$slack < 0} {
          dict incr violations $key
        }
      }
    }
  }

  # reports
  capture setup { report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 }
  capture hold { report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 }
  set table [open $flat::out/${flat::tag}_summary.txt w]
  puts $table [format "%-6s %-6s %-24s %10s %9s %9s" check by name "worst (ps)" paths violating]
  foreach check {setup hold} {
    foreach group {inside_top top_to_partition partition_to_top inside_partition partition_to_partition} {
      if {![dict exists $worst [list $check group $group]]} {
        puts $table [format "%-6s %-6s %-24s %10s %9d %9d" $check group $group none 0 0]
      }
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign $key check by name
    puts $table [format "%-6s %-6s %-24s %10.1f %9d %9d" $check $by $name [dict get $worst $key] \
      [dict get $count $key] [dict get $violations $key]]
  }
  close $table

  # judged check: setup at the slow corner, hold at the fast one
  set judged [dict get {SS setup FF hold} $corner]
  if {![dict exists $worst [list $judged all all]]} {
    fail "$judged: no constrained paths"
    return
  }
  set slack [dict get $worst [list $judged all all]]
  if {$slack < 0} {
    fail "$judged: worst slack [format %.1f $slack] ps, [dict get $violations [list $judged all all]] paths violating"
  }
  set other [dict get {setup hold hold setup} $judged]
  set ::flat::line [format "%s %s: %s worst %.1f ps (%d of %d violating), %s worst %.1f ps (not judged)" \
    $mode $corner $judged $slack [dict get $violations [list $judged all all]] [dict get $count [list $judged all all]] \
    $other [dict get $worst [list $other all all]]]
}

if {[catch flat::run message]} {
  flat::fail "error: [lindex [split $message \n] 0]"
  puts $::errorInfo
}
flat::finish

source flow/ltm_top/setup.tcl
read_top_design $build/3_place.odb
source flow/common/clock_layers.tcl
clock_trunk_layers {M2 M7} {M6 M7}
estimate_parasitics -placement
set reports $build/reports

# worst slack of each path group: the clocks, and the set_max_delay bounds as "path delay"
set summary [open $reports/place_timing.txt w]
puts $summary "placed, slow corner, ideal clocks, [file tail $func_sdc]"
set groups [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} {gated clock} asynchronous}]
foreach group $groups {
  foreach delay {max min} {
    if {[catch {find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1} paths]} continue
    if {![llength $paths]} continue
    puts $summary [format "%-12s %-4s worst slack %8.1f ps" $group $delay [get_property [lindex $paths 0] slack]]
  }
}
puts $summary [format "setup total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# setup endpoints within 100 ps of failing, by unit (the first level of the flattened name), with the worst path
set margin 100
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  # a register that synthesis renamed goes with the unit of its startpoint
  set unit [lindex [split $endpoint ./] 0]
  if {[string match {_*_} $unit]} {
    set unit [lindex [split $startpoint ./] 0]
  }
  set slack [get_property $path slack]
  set count 0
  if {[dict exists $units $unit]} {
    lassign [dict get $units $unit] count worst
    if {$worst <= $slack} {
      lassign [dict get $units $unit] count slack startpoint endpoint
    }
  }
  dict set units $unit [list [incr count] $slack $startpoint $endpoint]
}
puts $summary "\nsetup endpoints under $margin ps of slack by unit: count, worst slack, worst path"
dict for {unit record} $units {
  lassign $record count worst startpoint endpoint
  puts $summary [format "%-28s %6d %8.1f  %s -> %s" $unit $count $worst $startpoint $endpoint]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/place_paths_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/place_paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt
tee -file $reports/place_area.txt -quiet { report_design_area }

# picture of the placed top, supplies hidden; cells are drawn only at the larger size, which is then scaled down
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place_full.png
exec magick $build/place_full.png -resize 800x $build/place.png

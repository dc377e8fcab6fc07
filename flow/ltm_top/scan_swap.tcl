set build $::env(LTM_TOP_BUILD)
read_db $build/2_3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every plain flop for the scan flop of the same drive and Vt. SDFH has QN only, like DFFHQN, and gives QN = !D
# while SE is low, so function mode is unchanged. Until the chains are stitched, each SI takes its own flop's QN,
# so that its load is already that of a chain. Flops in a crossing-bus fence stay in it.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

write_db $build/2_4_scan.odb

source flow/ltm_pipe/settings.tcl
read_db $build/2_pdn.odb

# Swap every plain flop for the scan flop of the same drive and Vt. SDFH has QN only, like
# DFFHQN, and gives QN = !D while SE is low, so function mode is unchanged. Until the chains
# are stitched, each SI takes its own flop's QN: its load is then already that of a chain,
# and no tie net spans the block.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

write_db $build/3_scan.odb

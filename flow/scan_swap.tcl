set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/2_pdn.odb
source $flow_dir/load.tcl
source $flow_dir/common.tcl

# FLOP SWAP
# Each rising-edge flop becomes the scan flop of its drive strength and
# threshold voltage, under its own name. The scan flop's QN is the inverse of
# D as before, so the function stays. Until the chains are stitched after
# global placement, each scan input takes its own flop's QN, so that no
# input floats in the netlists that are proved and timed before then.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} $name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      error "[$inst getName] is a $name, which has no approved scan twin"
    }
    continue
  }
  set scan_master [$db findMaster ${scan_flop}x${drive}_ASAP7_75t_$vt]

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $inst_name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${inst_name}_qn"]
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops"

# Supplies of the new flops.
global_connect
check_supplies

write_db $results/3_scan_swap.odb
write_def $results/3_scan_swap.def

set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/3_scan_swap.odb
source $flow_dir/load.tcl
source $flow_dir/common.tcl

check_constraints $results/global_place_constraints.rpt

# GLOBAL PLACEMENT
# The cells that timing-driven placement adds are listed for the next stages.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
global_placement -timing_driven -density $place_density
set channel [open $results/global_place_buffers.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $channel [$inst getName]
  }
}
close $channel

# Supplies of the buffers that timing-driven placement added.
global_connect
check_supplies 0

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results/4_global_place.odb
write_def $results/4_global_place.def
write_verilog $results/4_global_place.v

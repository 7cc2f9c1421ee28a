set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/1_floorplan.odb
source $flow_dir/load.tcl
source $flow_dir/common.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $flow_dir/grid_$level.tcl
pdngen
if {[llength [info procs finish_grid]]} {
  finish_grid
}
check_supplies

write_db $results/2_pdn.odb
write_def $results/2_pdn.def

set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/10_power.odb
source $flow_dir/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/reports.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# FILL
# Plain fillers close every row. Decap went in before detailed routing, since
# its metal can come too close to wires that are already routed.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

if {[info exists pre_gds_hook]} {
  source $pre_gds_hook
}

# FINAL VIEWS
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# GDS
# KLayout streams the DEF with the kit's cell layouts. The banks have no
# layout of their own and stay empty cells, black boxes to the decks.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set command [list python3 $flow_dir/merge_gds.py $results/final.def --top $design \
  --tech $platform/KLayout/asap7.lyt --out $results/final.gds --allow-empty $gds_allow_empty]
foreach lef [concat $lefs $macro_lefs] {
  lappend command --lef $lef
}
set layouts [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
if {[info exists macro_gds]} {
  lappend layouts {*}$macro_gds
}
foreach gds $layouts {
  lappend command --gds $gds
}
puts [exec {*}$command 2>@1]

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
read_constraints $::env(SDC_FILE)
stage_report final

set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/7_cts.odb
source $flow_dir/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/reports.tcl

# The tree stands, so the constraints are read again with propagated clocks
# and port budgets at the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_rc -clock -layer $clock_wire_layer

# PORT CLEARANCE
# A port that was moved after pin placement (the scan ports face the ends of
# their chains) can land on the track of another port, which the router
# refuses. Such a port goes to the nearest free track of its layer.
set block [ord::get_db_block]
set taken {}
set ports {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set key [list $layer [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
      if {[dict exists $taken $key]} {
        lappend ports [list [$bterm getName] $key [$box getTechLayer]]
      }
      dict set taken $key [$bterm getName]
    }
  }
}
foreach entry $ports {
  lassign $entry name key layer
  lassign $key layer_name x2 y2
  set pitch [$layer getPitch]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  for {set step 1} {$step < 100} {incr step} {
    set found 0
    foreach sign {1 -1} {
      set offset [expr {2 * $sign * $step * $pitch}]
      set candidate [expr {$vertical ? [list $layer_name [expr {$x2 + $offset}] $y2] : [list $layer_name $x2 [expr {$y2 + $offset}]]}]
      if {![dict exists $taken $candidate]} {
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    error "no free track for port $name on $layer_name"
  }
  dict set taken $candidate $name
  set x [microns [expr {[lindex $candidate 1] / 2}]]
  set y [microns [expr {[lindex $candidate 2] / 2}]]
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
  puts "route: port $name moved to a free $layer_name track at ($x $y)"
}

# GLOBAL ROUTE
if {[info exists pre_global_route_hook]} {
  source $pre_global_route_hook
}
global_route -congestion_report_file $results/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The register that stands for the mean clock arrival is picked again on the
# global routes, as sign-off picks it on its extraction.
read_constraints $::env(SDC_FILE)
stage_report global_route_before_repair

# Repair on global routes, which the router updates for the cells that moved.
# A level that holds slew to a tighter limit in the ECO stage (eco_max_slew)
# repairs to it here already, with route_slew_margin percent of it in hand
# for the routed wires, since the ECO can only size drivers.
global_route -start_incremental
set slew_margin 0
if {[info exists eco_max_slew]} {
  set_max_transition $eco_max_slew [current_design]
  set slew_margin $route_slew_margin
}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup repair can rebuild logic onto the net of an input port and so leave
# the port without its buffer (req_valid at the top), so inputs are buffered
# again where they need it.
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)

# The clock nets are routed again at the end of the round, which moved the
# clock of the top's input registers by up to 12 ps and left hold misses on
# the input ports. A second round repairs hold on the final global routes.
set hold_worst [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
if {$hold_worst < 0} {
  puts "route: hold [format %.1f $hold_worst] ps after the repair round, repairing again"
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
}
stage_report global_route
write_db $results/8_global_route.odb

# Detailed routing is started only near timing closure.
set misses {}
foreach name {slow fast} {
  set scene [sta::find_scene $name]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  if {$setup < $route_setup_gate} {
    lappend misses "setup at $name [format %.1f $setup] ps"
  }
  if {$hold < $route_hold_gate} {
    lappend misses "hold at $name [format %.1f $hold] ps"
  }
}
if {[llength $misses]} {
  error "global route misses timing, [join $misses {, }]: no detailed routing"
}

# DECAP
# Decap goes in before detailed routing, where the router still sees it
# (specification, Decap).
if {[info exists decap_target_pf]} {
  set regions [decap_regions $decap_target_pf $decap_clock_mw $decap_register_mw [decap_boxes $level]]
  insert_decaps $decap_target_pf $decap_cells $regions $decap_bin $decap_free_share
  check_placement -verbose
  global_connect
  check_supplies 0
}

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set channel [open $results/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations router violations"
if {$violations} {
  error "$violations router violations, see $results/route_drc.rpt"
}

# The database is written before extraction, which drops the router's
# patches from the design in memory.
write_db $results/8_route.odb
write_def $results/8_route.def

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef
read_spef $results/8_route.spef
stage_report route

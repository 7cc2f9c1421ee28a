set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
source $flow_dir/common.tcl

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# MACROS
source $flow_dir/macros_$level.tcl
check_macros

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# PINS
# Every port belongs to exactly one edge.
set sided {}
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[dict exists $sided $name]} {
        error "port $name is named for [dict get $sided $name] and $side"
      }
      dict set sided $name $side
      lappend names $name
    }
  }
  if {[string match *:* $side]} {
    set_io_pin_constraint -pin_names $names -region $side
  } else {
    set_io_pin_constraint -pin_names $names -region $side:*
  }
}
foreach port [get_ports *] {
  if {![dict exists $sided [get_full_name $port]]} {
    error "port [get_full_name $port] has no edge"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

check_constraints $results/floorplan_constraints.rpt
report_design_area

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def

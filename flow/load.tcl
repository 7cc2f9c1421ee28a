set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source $::env(FLOW_SETTINGS)
set_thread_count $thread_count

# LIBRARIES
set vt_list {R L SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*] 0]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# DESIGN
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# REPAIR SETTINGS
# A level may give the router's repair settings of its own (see the
# settings), which every stage applies once the design is loaded.
if {[info exists repair_setup]} {
  eval $repair_setup
}

# CELL LIST
# Repair may use only approved cells. The list also names cells of libraries
# that are not loaded here, which are left out.
set channel [open $::env(DONT_USE_FILE)]
set dont_use {}
foreach name [split [string trim [read $channel]] "\n"] {
  if {[llength [get_lib_cells -quiet */$name]]} {
    lappend dont_use $name
  }
}
close $channel
if {[llength $dont_use] == 0} {
  error "no cell of $::env(DONT_USE_FILE) is loaded"
}
set_dont_use $dont_use

# A level that plans its SLVT cells by path class (slvt_by_plan) keeps SLVT
# out of every repair, and the threshold plan stage alone gives it.
if {[info exists slvt_by_plan] && $slvt_by_plan} {
  set_dont_use [get_lib_cells */*_SL]
}

# CONSTRAINTS
# Every object that the constraints name must exist, so the getters are
# wrapped while the file is read and an empty match stops the stage.
proc read_constraints {file} {
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach getter $getters {
    rename ::$getter ::loose_$getter
    proc ::$getter {args} [format {
      set found [::loose_%1$s {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $getter]
  }
  set failed [catch {read_sdc $file} message]
  foreach getter $getters {
    rename ::$getter {}
    rename ::loose_$getter ::$getter
  }
  if {$failed} {
    error $message
  }
}

read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
if {[info exists input_db]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

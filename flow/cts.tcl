set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/6_detail_place.odb
source $flow_dir/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/reports.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port that switches meets a buffer first. Inputs that enter logic
# directly (the pixel queue bypass) and scan outputs straight from a flop
# would otherwise have none.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# MACRO CLOCK PINS
# Macros named in clock_macro_pins leave the clock net until the tree stands,
# for a level where the tree builder would clock them on a tree of their own
# well ahead of the registers. Each master lists its clock pins (a two-port
# SRAM has a write and a read clock). The partition names none.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $clock_macro_pins $master_name]} continue
  foreach pin [dict get $clock_macro_pins $master_name] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no connected clock pin $pin"
    }
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off their nets"

# TREE
# A level may add options of the tree builder, such as a skew limit.
if {![info exists clock_tree_args]} {
  set clock_tree_args {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_args
if {[info exists post_cts_hook]} {
  source $post_cts_hook
}

# Each such macro clock pin gets a buffer of its own beside it, driven from
# the net above the nearest leaf buffer, so that no leaf of the register tree
# takes its load. The macro then comes one buffer and a wire after the
# registers around it, and the reports after repair show by how much. A level
# may hang the buffer clock_macro_lead tree levels higher, to clock its macros
# that many buffers ahead.
proc leaf_buffers {clock_net} {
  set leaves {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      set has_register 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
            set has_register 1
          }
        }
      }
      if {$has_register} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set db [ord::get_db]
set buffer_master [$db findMaster $clock_macro_buffer]
if {![info exists clock_macro_lead]} {
  set clock_macro_lead 0
}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers [$block findNet $net_name]] {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $net_name for [$macro getName]"
  }
  set parent [[$best findITerm A] getNet]
  for {set level 0} {$level < $clock_macro_lead} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$macro getBBox]
  set offset [dbu [expr {[lindex $macro_halo 0] + 1.0}]]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: [$macro getName] on [$parent getName], beside leaf [$best getName] [format %.1f [microns $best_distance]] um away"
  incr index
}
global_connect
detailed_placement

# PORT BUDGETS
# With the tree built the port delays count from the registers' mean clock
# arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $results/7_cts.odb
write_def $results/7_cts.def

# REPORTS
estimate_parasitics -placement
stage_report cts

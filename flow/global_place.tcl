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

# BANDS
# Registers named for a band that placement left outside it are moved to the
# band's nearer edge at the same x, each with the gates that only its output
# drives, for detailed placement to legalize. Placement had put 36 pixel
# drive registers of the lower partitions with their output inverters in the
# south band, 110 um from their partition pins, and the tree of their clock
# gate then spanned the die. The placer holds no region that other cells may
# share (GPL-9040), so the move follows placement.
if {[info exists band_registers]} {
  set block [ord::get_db_block]
  set bands [band_boxes]
  foreach {band patterns} $band_registers {
    lassign [dict get $bands $band] llx lly urx ury
    set moved 0
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        if {![get_property $cell is_sequential]} continue
        set inst [$block findInst [get_full_name $cell]]
        set box [$inst getBBox]
        if {[$box yMin] >= $lly && [$box yMax] <= $ury} continue
        set y [expr {[$box yMin] < $lly ? $lly : $ury - [$box dy]}]
        set group [list $inst]
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            set follower [$load getInst]
            if {$follower eq $inst || [[$follower getMaster] isBlock] || [[$follower getMaster] isSequential]} continue
            set only 1
            foreach input [$follower getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne [$output getNet]} {
                set only 0
              }
            }
            if {$only} {
              lappend group $follower
            }
          }
        }
        foreach member $group {
          $member setLocation [[$member getBBox] xMin] $y
        }
        incr moved
      }
    }
    puts "bands: $moved registers moved into the $band band"
  }
}

# Supplies of the buffers that timing-driven placement added.
global_connect
check_supplies 0

# PORT REGISTERS
# A register that takes an input port of the listed patterns through buffers
# alone, and stands farther from its pin's edge than the reach (um), is moved
# to the reach at the same height, for detailed placement to legalize. The
# unpack lanes had drawn the fill input registers up to 110 um east of their
# pins, so that the port wire ate the 326 ps that the fill budget leaves at
# 0.833 ns.
proc port_register {port} {
  set net [get_nets -of_objects $port]
  for {set step 0} {$step < 8} {incr step} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $loads]
    if {[get_property $cell is_sequential]} {
      return $cell
    }
    if {![get_property $cell is_buffer]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return ""
}

if {[info exists port_registers]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  foreach {patterns reach} $port_registers {
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach port [get_ports -quiet $patterns] {
      if {[get_property $port direction] ne "input"} continue
      set cell [port_register $port]
      if {$cell eq ""} continue
      set inst [$block findInst [get_full_name $cell]]
      set box [$inst getBBox]
      set pin [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
      if {[$pin xMin] <= [$die xMin]} {
        set x [expr {min($x, [$core xMin] + $reach)}]
      } elseif {[$pin xMax] >= [$die xMax]} {
        set x [expr {max($x, [$core xMax] - $reach - [$box dx])}]
      } elseif {[$pin yMax] >= [$die yMax]} {
        set y [expr {max($y, [$core yMax] - $reach - [$box dy])}]
      } else {
        set y [expr {min($y, [$core yMin] + $reach)}]
      }
      if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
        incr moved
      }
    }
    puts "port registers: $moved registers of $patterns moved within [expr {$reach / double([$block getDbUnitsPerMicron])}] um of their edge"
  }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results/4_global_place.odb
write_def $results/4_global_place.def
write_verilog $results/4_global_place.v

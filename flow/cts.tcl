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

# SCAN ORDER BY LEAF
# A scan input that takes a flop of another leaf buffer sees the derates of
# both clock branches below their common point, about 10 ps at FF, and the
# hold margin then asked for a buffer on a third of all scan inputs. With
# the tree built, each chain keeps its flops and both ends and is stitched
# again leaf by leaf: the leaves follow in the order that their first flop
# had along the chain, and flops of one leaf keep their order. A scan input
# then meets another leaf once per leaf. The new order goes to
# scan_chains_tree.txt, beside the stitched order that it replaces.
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  set channel [open $results/scan_chains.txt]
  set listing [read $channel]
  close $channel
  set chains {}
  foreach line [split $listing "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
      dict set chains $index [list $clock $length]
      set members($index) {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan flop $name of chain $index is not in the design"
      }
      lappend members($index) $inst
    }
  }

  set expected 0
  dict for {clock spec} $scan_chains {
    incr expected [dict get $spec count]
  }
  if {[dict size $chains] != $expected} {
    error "$results/scan_chains.txt lists [dict size $chains] chains, not $expected"
  }

  set loose {}
  set crossings_before 0
  set crossings_after 0
  set channel [open $results/scan_chains_tree.txt w]
  dict for {index entry} $chains {
    lassign $entry clock length
    set chain $members($index)
    if {[llength $chain] != $length} {
      error "chain $index lists [llength $chain] flops, not $length"
    }
    set leaves {}
    set previous ""
    foreach inst $chain {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $inst
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_before
      }
      set previous $leaf
    }

    # Both ends stay: the first flop's leaf leads, the last flop's leaf
    # closes the chain, and the last flop comes last.
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set order [list $first_leaf]
    foreach leaf [dict keys $leaves] {
      if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
        lappend order $leaf
      }
    }
    if {$last_leaf ne $first_leaf} {
      lappend order $last_leaf
    }
    set reordered {}
    foreach leaf $order {
      foreach inst [dict get $leaves $leaf] {
        if {$inst ne $last} {
          lappend reordered $inst
        }
      }
    }
    lappend reordered $last
    if {[lindex $reordered 0] ne $first || [lindex $reordered end] ne $last || [llength $reordered] != $length} {
      error "chain $index lost its ends or flops in the new order"
    }
    set previous ""
    foreach inst $reordered {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_after
      }
      set previous $leaf
    }

    # Each scan input takes the QN net of the flop before it. Nets that fed
    # a scan input through buffers may be left without loads.
    for {set k 1} {$k < $length} {incr k} {
      set si [[lindex $reordered $k] findITerm SI]
      set old [$si getNet]
      set new [[[lindex $reordered [expr {$k - 1}]] findITerm QN] getNet]
      if {$old ne $new} {
        $si disconnect
        $si connect $new
        lappend loose $old
      }
    }
    puts $channel "chain $index clock $clock length $length"
    foreach inst $reordered {
      puts $channel "  [$inst getName]"
    }
  }
  close $channel

  # Buffers whose output no longer drives anything are removed, back along
  # their inputs.
  set removed 0
  while {[llength $loose]} {
    set loose [lassign $loose net]
    if {[llength [$net getBTerms]]} continue
    set has_load 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set has_load 1
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$has_load || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend loose $input
    }
  }
  puts "scan order: leaf changes along the chains $crossings_before before, $crossings_after after; $removed buffers without loads removed"
  global_connect
  detailed_placement
} else {
  file copy -force $results/scan_chains.txt $results/scan_chains_tree.txt
}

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

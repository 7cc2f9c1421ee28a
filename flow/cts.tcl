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

# TREE
# A level may add options of the tree builder, such as a skew limit.
if {![info exists clock_tree_args]} {
  set clock_tree_args {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_args
if {[info exists post_cts_hook]} {
  source $post_cts_hook
}

# CLOCK ARRIVAL PLAN
# Clock pins named in clock_hoisted_pins leave their leaf for a buffer of
# their own, driven from the net that many tree levels above their leaf and
# placed beside the pin, outside the macro's halo, so that the pin's load
# falls on the new buffer and not on the tree's upper nets. The pin is then
# clocked ahead of the registers beside it (specification, Clock arrival
# plan). A buffer at the tap instead left a long wire at the pin, which the
# placement estimate read 60 ps slower at FF than extraction did, and hold
# repair padded the macro inputs for it.
if {[info exists clock_hoisted_pins]} {
  set hoist_master [[ord::get_db] findMaster $clock_hoist_buffer]
  set hoisted 0
  set removed 0
  foreach {pattern levels} $clock_hoisted_pins {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
      error "clock plan: $pattern matches no clock pin"
    }
    foreach pin $pins {
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin name]]
      set leaf_net [$iterm getNet]
      set net $leaf_net
      for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          error "clock plan: [get_full_name $pin] has no buffer $levels levels up its tree"
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }

      set buffer [odb::dbInst_create $block $hoist_master clkbuf_hoist_$hoisted]
      set buffer_net [odb::dbNet_create $block clknet_hoist_$hoisted]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $iterm disconnect
      $iterm connect $buffer_net
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set owner_box [[$iterm getInst] getBBox]
      set offset [dbu [expr {[lindex $macro_halo 0] + 1.0}]]
      if {$x - [$owner_box xMin] < [$owner_box xMax] - $x} {
        set x [expr {[$owner_box xMin] - $offset - [$hoist_master getWidth]}]
      } else {
        set x [expr {[$owner_box xMax] + $offset}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr hoisted

      # The tree builder gives each macro clock pin a leaf of its own, so a
      # tree buffer whose leaves fed only such pins drives nothing once they
      # have moved. Each buffer left without loads is removed, walking up
      # from the leaf, which ends at the latest on the net that feeds the
      # new buffer.
      set branch $leaf_net
      while {1} {
        set loaded 0
        foreach other [$branch getITerms] {
          if {[$other isInputSignal]} {
            set loaded 1
          }
        }
        foreach port [$branch getBTerms] {
          if {[$port getIoType] ne "INPUT"} {
            set loaded 1
          }
        }
        set driver [$branch getFirstOutput]
        if {$loaded || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $branch
        incr removed
        if {$upper eq "NULL"} {
          break
        }
        set branch $upper
      }
      puts "clock plan: [get_full_name $pin] on a buffer of its own from [$net getName], $levels levels above its leaf"
    }
  }
  puts "clock plan: $hoisted clock pins on buffers of their own, $removed tree buffers left without loads removed"
  global_connect
  detailed_placement
}

# Registers named in clock_late_groups come off the tree behind their
# neighbours: each leaf buffer that clocks one of them drives a chain of that
# many buffers of its own size, placed beside it, and the group's registers
# move to the end of the chain (specification, Clock arrival plan).
if {[info exists clock_late_groups]} {
  set chain_index 0
  foreach {pattern stages} $clock_late_groups {
    set chains {}
    set moved 0
    foreach cell [get_cells $pattern] {
      if {![get_property $cell is_sequential]} continue
      set inst [sta::sta_to_db_inst $cell]
      set clock_pin [$inst findITerm CLK]
      set leaf_net [$clock_pin getNet]
      set leaf [$leaf_net getFirstOutput]
      if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
        error "clock plan: [$inst getName] has no leaf buffer on its clock"
      }
      set leaf [$leaf getInst]
      if {![dict exists $chains [$leaf getName]]} {
        set net $leaf_net
        for {set stage 0} {$stage < $stages} {incr stage} {
          set delay [odb::dbInst_create $block [$leaf getMaster] clkbuf_late_$chain_index]
          set delay_net [odb::dbNet_create $block clknet_late_$chain_index]
          $delay_net setSigType CLOCK
          [$delay findITerm A] connect $net
          [$delay findITerm Y] connect $delay_net
          $delay setLocation [[$leaf getBBox] xMin] [[$leaf getBBox] yMin]
          $delay setPlacementStatus PLACED
          set net $delay_net
          incr chain_index
        }
        dict set chains [$leaf getName] $net
      }
      $clock_pin disconnect
      $clock_pin connect [dict get $chains [$leaf getName]]
      incr moved
    }
    if {$moved == 0} {
      error "clock plan: $pattern matches no register"
    }
    puts "clock plan: $moved registers of $pattern behind [dict size $chains] chains of $stages buffers"
  }
  global_connect
  detailed_placement
}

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
# arrival, so the constraints are read again. They are read on the wires,
# since the register that stands for the mean is picked as they are read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
report_clock_latency
report_clock_skew

# REPAIR
# Hold is repaired from global routes on. On the tree's placement estimate a
# long clock wire read up to 60 ps slower at FF than extraction did, and hold
# repair here padded the inputs behind it for a miss that the routed design
# does not have.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $results/7_cts.odb
write_def $results/7_cts.def

# REPORTS
estimate_parasitics -placement
stage_report cts

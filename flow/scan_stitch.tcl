set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/4_global_place.odb
source $flow_dir/load.tcl
source $flow_dir/common.tcl

set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# The clock pin is traced back through buffers, inverters and clock gates to
# the clock port that feeds it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop}x* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    error "[$inst getName] is clocked by '$clock', which has no chains"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# north_to_south: the flops are cut into vertical strips of equal count, one
# a chain, and each strip is walked from north to south in bands of eight
# rows, turning at the end of each band. east_loop: horizontal strips, each
# walked from the east edge west along its upper half and back east along its
# lower half, so that both ends of a chain lie near the east edge.
proc split_even {items count} {
  set total [llength $items]
  set parts {}
  for {set k 0} {$k < $count} {incr k} {
    lappend parts [lrange $items [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
  }
  return $parts
}

proc walk_north_to_south {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set keyed [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
  lmap flop $keyed { lindex $flop 0 }
}

proc walk_east_loop {flops} {
  set sorted [lsort -integer -decreasing -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  set upper [lsort -integer -decreasing -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set lower [lsort -integer -index 1 [lrange $sorted $half end]]
  lmap flop [concat $upper $lower] { lindex $flop 0 }
}

# A chain never ends on the first stage of a synchronizer, whose output would
# then reach a scan output through no other register.
proc clear_end {chain pattern} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match $pattern [[lindex $chain $i] getName]]} break
  }
  if {$i < 0} {
    error "chain holds only synchronizer first stages"
  }
  set last [lindex $chain $i]
  concat [lreplace $chain $i $i] [list $last]
}

# A chain's first and last flops time against scan_in and scan_out, so they
# count as port registers. Behind a clock gate they can sit far from the
# mean clock arrival, so at the top the nearest ungated flops take the two
# ends.
proc gated_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
          return 1
        }
        set next [$cell findITerm A]
        break
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net [$next getNet]
  }
  return 0
}

proc ungated_ends {chain pattern} {
  set head [lsearch -exact [lmap inst $chain { gated_clock $inst }] 0]
  if {$head < 0} {
    return $chain
  }
  set chain [linsert [lreplace $chain $head $head] 0 [lindex $chain $head]]
  for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {![gated_clock $inst] && ![string match $pattern [$inst getName]]} break
  }
  if {$i > 0} {
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
  }
  return $chain
}

set chains {}
dict for {clock spec} $scan_chains {
  set first [dict get $spec first]
  set count [dict get $spec count]
  if {![dict exists $flops $clock]} {
    error "no flop is clocked by $clock"
  }
  set members [dict get $flops $clock]
  if {$scan_order eq "north_to_south"} {
    set strips [split_even [lsort -integer -index 1 $members] $count]
  } else {
    set strips [split_even [lsort -integer -decreasing -index 2 $members] $count]
  }
  set index $first
  foreach strip $strips {
    if {$scan_order eq "north_to_south"} {
      set chain [walk_north_to_south $strip [dbu 2.16]]
    } else {
      set chain [walk_east_loop $strip]
    }
    set chain [clear_end $chain $scan_first_stage_pattern]
    if {[info exists scan_ends_ungated] && $scan_ends_ungated} {
      set chain [ungated_ends $chain $scan_first_stage_pattern]
    }
    if {[llength $chain] > $scan_max_length} {
      error "chain $index of $clock holds [llength $chain] flops, more than $scan_max_length"
    }
    dict set chains $index [list $clock $chain]
    incr index
  }
}

# STITCH
# Each scan input takes the previous flop's QN, so the data inverts at every
# flop along the chain. The scan output port leaves its tie-off for the last
# flop, and the tie-off logic left without loads is removed.
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
}

set channel [open $results/scan_chains.txt w]
dict for {index entry} $chains {
  lassign $entry clock chain
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead $tie
  puts $channel "chain $index clock $clock length [llength $chain]"
  foreach inst $chain {
    puts $channel "  [$inst getName]"
  }
}
close $channel
puts "scan stitch: [dict size $chains] chains, see $results/scan_chains.txt"

# SCAN PINS
# Each scan port moves along its own edge to face the end of its chain.
proc port_side {name} {
  foreach {side patterns} $::pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  error "port $name has no edge"
}

set die [$block getDieArea]
dict for {index entry} $chains {
  set chain [lindex $entry 1]
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] inst [list [lindex $chain 0] [lindex $chain end]] {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [port_side $port] {
      top    { place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x [microns [$die yMax]]] -force_to_die_boundary }
      bottom { place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x [microns [$die yMin]]] -force_to_die_boundary }
      left   { place_pin -pin_name $port -layer [lindex $pin_layer_horizontal 0] -location [list [microns [$die xMin]] $y] -force_to_die_boundary }
      right  { place_pin -pin_name $port -layer [lindex $pin_layer_horizontal 0] -location [list [microns [$die xMax]] $y] -force_to_die_boundary }
    }
  }
}

check_constraints $results/scan_stitch_constraints.rpt

write_db $results/5_scan_stitch.odb
write_def $results/5_scan_stitch.def

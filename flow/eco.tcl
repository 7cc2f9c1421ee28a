set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/8_route.odb
source $flow_dir/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/reports.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $results/8_route.spef

# MISSES
# The routed design is timed on its own extraction. Setup at the slow corner,
# hold at both and the electrical limits decide whether a round is needed.
proc misses {} {
  set found {}
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    foreach {check side} {setup max hold min} {
      if {$check eq "setup" && $name eq "fast"} continue
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      if {$worst < 0} {
        lappend found "$check at $name [format %.1f $worst] ps"
      }
    }
  }
  global results
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_limits.rpt
  set channel [open $results/eco_limits.rpt]
  set limits [string trim [read $channel]]
  close $channel
  if {$limits ne ""} {
    lappend found "electrical limits"
  }
  return $found
}

set before [misses]
stage_report eco_before
if {[llength $before] == 0} {
  puts "eco: routed design meets timing and limits, database kept as it is"
  file copy -force $results/8_route.odb $results/9_eco.odb
  file copy -force $results/8_route.def $results/9_eco.def
  file copy -force $results/8_route.spef $results/9_eco.spef
  file mtime $results/9_eco.odb [clock seconds]
} else {
  puts "eco: [join $before {, }]"

  # ROUND
  # Cells that repair adds, resizes or moves are found against a record of the
  # routed design, and the wires of their nets are taken out for the router.
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_connect

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  check_placement -verbose

  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
  set channel [open $results/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "eco: $violations router violations"
  if {$violations} {
    error "$violations router violations, see $results/eco_drc.rpt"
  }

  write_db $results/9_eco.odb
  write_def $results/9_eco.def

  # REPORTS
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/9_eco.spef
  read_spef $results/9_eco.spef
  stage_report eco
  set after [misses]
  if {[llength $after]} {
    puts "eco: still missed, [join $after {, }]"
  }
}

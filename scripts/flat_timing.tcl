# One mode and one corner per session, because a session with several
# corners loaded mixes their clock latencies.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set top $::env(TIMING_TOP)
set report $::env(TIMING_REPORT)
set placed [expr {[info exists ::env(TIMING_PLACED)] && $::env(TIMING_PLACED)}]
set check "flat_timing $top $mode $corner"

proc fail {text} {
  global check
  puts "$check: FAIL: $text"
  exit 1
}

proc require_files {files} {
  if {[llength $files] == 0} {
    fail "no file given"
  }
  foreach file $files {
    if {![file readable $file]} {
      fail "$file not found"
    }
  }
}

# LIBRARIES
set libraries $::env(TIMING_LIBERTY)
require_files $libraries
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
# The top's netlist names each partition as a module, whose own netlist is
# read beside it, so the link is flat across the levels.
set netlists $::env(TIMING_NETLISTS)
require_files $netlists
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $top]} {
  fail "the netlists do not link"
}

# A cell without a timing view would leave its paths out. Only physical
# cells, which have no pins, may go without one.
set untimed {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    lappend untimed [get_full_name $instance]
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] instances have no timing view, for example [lindex $untimed 0]"
}

# PARASITICS
# Placed netlists have no extraction yet and are timed with ideal clocks and
# wires, which only shows the logic depth.
proc read_parasitics {} {
  require_files [list $::env(TIMING_SPEF)]
  read_spef $::env(TIMING_SPEF)
  foreach {instance spef} [split [string trim $::env(TIMING_SPEF_INSTANCES)]] {
    require_files [list $spef]
    read_spef -path $instance $spef
  }
}

# Parasitics of another layout leave many drivers without wires, or with
# only some of their wires, and the timing would read as met.
# The open outputs of unused spare cells have no wire, and are counted apart.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "the parasitic annotation report was not read: $text"
  }
  set spares 0
  foreach line [split $text "\n"] {
    set pin [string trim $line]
    if {[regexp {(^|/)spare_\d+_[a-z0-9]+_\d+/[A-Z]+$} $pin]} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction == input"]
      if {[llength $loads] == 0} {
        incr spares
      }
    }
  }
  set unannotated [expr {$unannotated - $spares}]
  set nets [llength [get_nets -hierarchical *]]
  puts "$::check: $unannotated of $nets nets without parasitics, $partial in part, and $spares open outputs of spare cells"
  if {$partial > 0 || $unannotated > 0.01 * $nets} {
    fail "the parasitics do not belong to these netlists: $unannotated drivers without and $partial with part of their wires"
  }
}

# CONSTRAINTS
# Routed netlists are timed on the top's hand-off constraints, whose port
# budgets name the top's reference register, so the parasitics are read once,
# after them. A second reading of the same parasitics adds every wire's
# capacitance again in this timer.
set sdc $::env(TIMING_SDC)
require_files [list $sdc]
set ::clock_tree_built [expr {!$placed}]
read_sdc $sdc

# Macros with only a typical view carry 10% of derate in place of 5%. Each
# level's constraints name only its own macros, so the flat run sets it for
# all of them.
foreach macro $::env(TIMING_TYPICAL_ONLY) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] == 0} {
    fail "no timing view of $macro is loaded"
  }
  set_timing_derate -early -cell_delay 0.90 $cells
  set_timing_derate -late -cell_delay 1.10 $cells
}
if {$placed} {
  puts "$check: placed netlists, no parasitics, ideal clocks"
} else {
  set_propagated_clock [all_clocks]
  read_parasitics
  check_annotation
}

# ENDPOINTS
# Every endpoint must be timed. Shift mode reads the flop libraries without
# the clock gates' arc condition, since no clock would pass a gate with it.
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $error 1 end]
}
puts "$check: [llength $unconstrained] unconstrained endpoints"

# SLACK
# Setup is judged at the slow corner only, hold at every corner.
set checks {min hold}
if {[string equal -nocase $corner SS]} {
  set checks {max setup min hold}
}
set faults 0
set lines {}
foreach {side name} $checks {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    fail "no $name path is timed"
  }
  set worst_ps [sta::time_sta_ui $worst]
  set total_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  lappend lines [format "%s: %s WNS %.1f ps, TNS %.1f ps" $check $name $worst_ps $total_ps]
  if {$worst < 0} {
    incr faults
  }
}

set channel [open $report w]
foreach line $lines {
  puts $channel $line
}
close $channel
foreach {side name} $checks {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}

foreach line $lines {
  puts $line
}
if {[llength $unconstrained]} {
  puts "$check: FAIL: [llength $unconstrained] endpoints have no timed path, for example [lindex $unconstrained 0]"
}
if {$faults} {
  puts "$check: FAIL: negative slack, paths in $report"
}
if {$faults || [llength $unconstrained]} {
  exit 1
}
puts "$check: PASS"

set block [ord::get_db_block]

# AREA
set cell_area 0
set tap_area 0
set macro_area 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set channel [open $results/placed_area.rpt w]
puts $channel [format "core area        %10.1f um2" $core_area]
puts $channel [format "standard cells   %10.1f um2  (%d cells)" $cell_area $cell_count]
puts $channel [format "taps             %10.1f um2" $tap_area]
puts $channel [format "macros           %10.1f um2" $macro_area]
puts $channel [format "utilization      %10.1f %%" $utilization]
puts $channel [format "SLVT share       %10.1f %%  (%d cells)" [expr {100.0 * $slvt_count / $cell_count}] $slvt_count]
close $channel

# BANDS
# At the top, the share of each band that its cells fill, macros aside.
if {[info exists north_band]} {
  set core_top [$core yMax]
  set bands [list north [expr {$core_top - [dbu $north_band]}] $core_top \
    south [$core yMin] [expr {[$core yMin] + [dbu $south_band]}]]
  set channel [open $results/placed_area.rpt a]
  foreach {band low high} $bands {
    set filled 0.0
    set blocked 0.0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $low || $y >= $high} continue
      set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
      if {[[$inst getMaster] isBlock]} {
        set blocked [expr {$blocked + $area}]
      } else {
        set filled [expr {$filled + $area}]
      }
    }
    set free [expr {[microns [$core dx]] * [microns [expr {$high - $low}]] - $blocked}]
    puts $channel [format "%s band       %10.1f um2 of cells in %.1f um2, %.1f %%" $band $filled $free [expr {100.0 * $filled / $free}]]
  }
  close $channel
}

# SCAN ENABLE TREE
set enable_buffers 0
set enable_fanout 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
      incr enable_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}

# TIMING
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $results/placed_paths.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $results/placed_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/placed_limits.rpt

# Failing endpoints by unit, the first part of the register name.
set units {}
set channel [open $results/placed_endpoints.rpt]
foreach line [split [read $channel] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  set numbers [lsearch -all -inline -regexp $fields {^-?[0-9]+\.[0-9]+$}]
  if {[llength $numbers] != 3} continue
  set endpoint [lindex $fields 0]
  set slack [lindex $numbers 2]
  set unit [lindex [split $endpoint "./"] 0]
  if {![string match u_* $unit] && ![string match g_* $unit]} {
    set unit (top)
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 0.0 $endpoint]
  }
  lassign [dict get $units $unit] count worst total example
  if {$slack < $worst} {
    set worst $slack
    set example $endpoint
  }
  dict set units $unit [list [incr count] $worst [expr {$total + $slack}] $example]
}
close $channel

set channel [open $results/placed_units.rpt w]
puts $channel [format "%-24s %8s %10s %12s  %s" unit failing "worst ps" "total ps" "worst endpoint"]
foreach {unit figures} [lsort -stride 2 -real -index {1 1} $units] {
  lassign $figures count worst total example
  puts $channel [format "%-24s %8d %10.1f %12.1f  %s" $unit $count $worst $total $example]
}
close $channel

puts "placed: utilization [format %.1f $utilization] %, $cell_count cells, [format %.1f [expr {100.0 * $slvt_count / $cell_count}]] % SLVT"
puts "placed: scan enable tree of $enable_buffers buffers, largest fanout $enable_fanout"
report_worst_slack -max -digits 1
report_tns -digits 1
puts [exec cat $results/placed_area.rpt]
puts [exec cat $results/placed_units.rpt]

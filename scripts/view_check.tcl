# One corner per session. VIEW_SOURCE is flat (both netlists with their
# parasitics) or view (the block as one cell of its Liberty view).
set source $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
set report $::env(VIEW_REPORT)
set check "view_check $source $corner"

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
require_files $::env(VIEW_LIBERTY)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}

# DESIGN
# The view is placed in a wrapper of the same ports, written here from the
# view's own pins, so that both sessions time the same port names.
if {$source eq "flat"} {
  require_files $::env(VIEW_NETLISTS)
  foreach netlist $::env(VIEW_NETLISTS) {
    read_verilog $netlist
  }
  if {![link_design texture_filter]} {
    fail "the netlists do not link"
  }
  require_files [list $::env(VIEW_SPEF)]
  read_spef $::env(VIEW_SPEF)
  foreach {instance spef} [split [string trim $::env(VIEW_SPEF_INSTANCES)]] {
    require_files [list $spef]
    read_spef -path $instance $spef
  }

  # Parasitics of another layout leave drivers without wires, and the flat
  # slack would read better than the layout's. The open outputs of unused
  # spare cells have no wire, and are counted apart.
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
  puts "$check: $unannotated of $nets nets without parasitics, $partial in part, and $spares open outputs of spare cells"
  if {$partial > 0 || $unannotated > 0.01 * $nets} {
    fail "the parasitics do not belong to these netlists: $unannotated drivers without and $partial with part of their wires"
  }
} elseif {$source eq "view"} {
  set cell [get_lib_cells */texture_filter]
  if {[llength $cell] != 1} {
    fail "no single texture_filter cell in the Liberty read"
  }
  set buses {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $name {}
    }
    dict set directions [regsub {\[\d+\]$} $name {}] [get_property $pin direction]
  }
  set wrapper [file join [file dirname $report] cluster_$corner.v]
  set channel [open $wrapper w]
  puts $channel "module cluster ([join [dict keys $buses] {, }]);"
  dict for {bus bits} $buses {
    set direction [expr {[dict get $directions $bus] eq "output" ? "output" : "input"}]
    if {[llength $bits]} {
      puts $channel "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
    } else {
      puts $channel "  $direction $bus;"
    }
  }
  set connections [lmap bus [dict keys $buses] { format ".%s(%s)" $bus $bus }]
  puts $channel "  texture_filter u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if {![link_design cluster]} {
    fail "the wrapper does not link"
  }
} else {
  fail "unknown source $source, expected flat or view"
}

# CONSTRAINTS
# Port delays count from the clock at its port, not from the registers'
# mean, since the view has no registers. Both sessions take the block's
# derates, which the view's arcs do not hold, as a cluster top would apply
# them to every cell it times.
create_clock -name core_clk -period $::env(VIEW_PERIOD_PS) [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [concat [get_lib_cells -quiet */fakeram7_128x64] [get_lib_cells -quiet */fakeregfile_64x64]]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# PORT GROUPS
# A few ports of each interface, inputs and outputs.
set groups {
  request {core_clk {req_valid req_data[0] req_data[131] req_data[249]} {req_ready}}
  fill {core_clk {fill_valid fill_row[0] fill_data[0] fill_data[200]} {fill_ready}}
  return {core_clk {ret_ready} {ret_valid ret_data[0] ret_data[130] ret_data[239]}}
  ring {ring_clk {ring_in_valid ring_in_data[0] ring_in_data[7]} {ring_out_valid ring_out_data[0] ring_out_data[7]}}
}
dict for {group spec} $groups {
  lassign $spec clock inputs outputs
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
}

proc worst {ports kind} {
  set ends [find_timing_paths {*}[expr {$kind eq "setup" ? "-path_delay max" : "-path_delay min"}] \
    {*}$ports -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

set lines {}
dict for {group spec} $groups {
  lassign $spec clock inputs outputs
  foreach port [concat $inputs $outputs] {
    set side [expr {$port in $inputs ? "-from" : "-to"}]
    foreach kind {setup hold} {
      set slack [worst [list $side [get_ports $port]] $kind]
      if {$slack eq ""} {
        fail "no $kind path [string trimleft $side -] $port"
      }
      lappend lines [format "%-8s %-16s %-5s %8.1f" $group $port $kind $slack]
    }
  }
}

set channel [open $report w]
foreach line $lines {
  puts $channel $line
  puts "$check: $line"
}
close $channel
puts "$check: [llength $lines] slacks written to $report"

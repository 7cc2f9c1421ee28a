set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/6_detail_place.odb

# The timing view is written from the constraints without set_driving_cell,
# whose drive would otherwise be counted into every arc from an input.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
set kept {}
set dropping 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
  }
  if {!$dropping} {
    lappend kept $line
  }
  if {$dropping && ![regexp {\\$} $line]} {
    set dropping 0
  }
}
set ::env(SDC_FILE) $::env(RESULTS_DIR)/abstract.sdc
set channel [open $::env(SDC_FILE) w]
puts $channel [join $kept "\n"]
close $channel

source $flow_dir/load.tcl

# VIEWS
# Only the slow corner is loaded, so the view holds its delays alone.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_timing_model -library_name ${design}_ss $results/${design}_ss.lib

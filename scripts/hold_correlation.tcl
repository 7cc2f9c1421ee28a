set flow_dir [file join [file dirname [info script]] .. flow]
set input_db $::env(CORRELATION_DB)
source $flow_dir/load.tcl
source $flow_dir/corners.tcl
set check "hold_correlation [file tail [file dirname $input_db]]"

proc fail {text} {
  puts "$::check: FAIL: $text"
  exit 1
}

# PARASITICS
# The flow's own extraction of the final layout, read as the flow's last
# report reads it, with both scenes loaded. The constraints are read again
# after it, since the register that stands for the mean is picked as they
# are read.
set spef $::env(CORRELATION_SPEF)
if {![file readable $spef]} {
  fail "$spef not found"
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $spef
read_constraints $::env(SDC_FILE)

# ENDPOINTS
# Hold slack of every endpoint at the fast scene, one line each.
set limit $::env(CORRELATION_SLACK_LIMIT)
set paths [find_timing_paths -path_delay min -scene fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
if {[llength $paths] == 0} {
  fail "no hold path under $limit ps"
}
set channel [open $::env(CORRELATION_OUT) w]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  puts $channel "$pin\t[format %.6f [get_property $path slack]]"
}
close $channel
puts "$check: [llength $paths] hold endpoints under $limit ps written to $::env(CORRELATION_OUT)"

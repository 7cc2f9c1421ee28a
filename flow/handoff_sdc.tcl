# LAYOUT
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS AS SIGN-OFF READS THEM
# Sign-off reads the constraints on the routed layout with its clocks
# propagated, one corner at a time, so each budget takes its reference
# register at this corner.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# HAND-OFF CONSTRAINTS
set written $::env(HANDOFF_OUT).written
write_sdc -no_timestamp -digits 4 $written
set channel [open $written]
set body [read $channel]
close $channel
file delete $written

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# Written by the timer (write_sdc in flow/handoff_sdc.tcl, make handoff) from"
puts $channel "# $::env(HANDOFF_SDC), read on the final layout of $::env(HANDOFF_LEVEL) at"
puts $channel "# $::env(HANDOFF_CORNER) with sign-off's parasitics. The manifest names its commit."
puts $channel "# Generated file. Times are in ps and capacitances in fF."
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $body
close $channel

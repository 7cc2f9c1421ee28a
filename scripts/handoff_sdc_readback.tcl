# LAYOUT
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# HAND-OFF CONSTRAINTS
# Read as a user reads them, then written back in sign-off's units and
# precision so that the two can be compared line by line.
read_sdc $::env(HANDOFF_SDC)
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(READBACK_OUT)

source [file join [file dirname [info script]] settings_partition.tcl]

# THRESHOLD PLAN
# Classes of setup paths whose cells step down in threshold voltage after
# the ECO until the class meets its target slack at SS (ps): name,
# startpoints, endpoints (port:NAME for a port, an instance otherwise),
# target. The port paths carry the timing views that the top is built from,
# and power recovery leaves their cells as they are.
set threshold_plan {
  input_ports   {port:*}         {*}              30
  output_ports  {*}              {port:*}         30
  bank_inputs   {*}              {u_bank?.u_ram}  25
}

source [file join [file dirname [info script]] settings_top.tcl]

# PLACEMENT
# The fill input registers stand beside the west pins (see global_place.tcl).
set port_registers {
  {fill_*} 10.0
}

# THRESHOLD PLAN
# Repair keeps to RVT and LVT (slvt_by_plan), and a stage after the ECO
# steps the cells of each class's setup paths under its target down in
# threshold voltage: name, startpoints, endpoints (port:NAME for a port, an
# instance otherwise), target slack at SS (ps). Sign-off reads the top's
# setup up to 15 ps worse than the flow's extraction, so the classes aim at
# 30 ps. The paths to and from the partition pins are timed on the budget
# views, whose arcs already hold the partition's budgets, so the credit and
# status paths aim at 30 ps like the rest.
set slvt_by_plan 1
set threshold_plan {
  fill_port         {port:fill_*}       {*}                  30
  request_port      {port:req_*}        {*}                  30
  fill_broadcast    {u_fill_input.*}    {u_partition?}       30
  pixel_drive       {u_request_input.*} {u_partition?}       30
  partition_return  {u_partition?}      {u_return_buffer.*}  30
  credits           {u_partition?}      {u_request_input.* u_fill_input.* u_ring_unit.*} 30
  return_port       {*}                 {port:ret_*}         30
  request_input     {u_request_input.*} {*}                  30
  fill_unpack       {u_fill_input.*}    {*}                  30
  return_buffer     {u_return_buffer.*} {*}                  30
}

# POWER RECOVERY
# The cells on the top's port paths and between its registers and the
# partition pins keep their threshold voltage. Recovery spent the slack of
# those paths down to the floor, and the output delay that the top then
# asked of the partition pins rose from build to build beyond what the
# partition's budgets leave it.
set power_keep_block_paths 1
set power_path_depth 32

# ROUTING
# Repair keeps to RVT and LVT, so a single fill broadcast net can still miss
# by some 25 ps on the global routes. Detailed routing starts from there,
# since the threshold plan after the ECO gives that class its SLVT cells.
set route_setup_gate -40

# CHANNEL REPEATERS
# Cells that repair leaves over a partition, and repeaters in the vertical
# channel, which the tree takes for its trunk, go to the horizontal channel
# or a band on their own route, no nearer than channel_mouth (um) to the
# vertical channel's x.
set channel_repeaters 1
set channel_mouth 10.0

# DECAP
# The grade's top draws 5.88 mW in its clock network and registers.
set decap_target_pf 50
set decap_clock_mw 2.07
set decap_register_mw 3.81

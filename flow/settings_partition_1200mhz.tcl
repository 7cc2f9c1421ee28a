source [file join [file dirname [info script]] settings_partition.tcl]

# THRESHOLD PLAN
# Repair keeps to RVT and LVT (slvt_by_plan), and a stage after the ECO
# steps the cells of each class's setup paths under its target down in
# threshold voltage: name, startpoints, endpoints (port:NAME for a port, an
# instance otherwise), target slack at SS (ps). Together the classes take
# every path of the partition. The port paths carry the timing views that
# the top is built from, so they aim higher, and power recovery leaves their
# cells as they are.
set slvt_by_plan 1
set threshold_plan {
  input_ports   {port:*}                {*}              30
  output_ports  {*}                     {port:*}         30
  bank_inputs   {*}                     {u_bank?.u_ram}  25
  bank_read     {u_bank?.u_ram}         {*}              25
  queues        {u_fill_buffer.* u_pixel_queue.* u_bank_arbiter.* fill_pin_* format_enable* nan_policy* reset_n*} {*} 25
  datapath      {u_texel_crossbar.* u_interpolator.*} {*} 25
}

# DECAP
# The grade's partition draws 8.54 mW in its clock network and registers.
set decap_target_pf 73
set decap_clock_mw 2.69
set decap_register_mw 5.85

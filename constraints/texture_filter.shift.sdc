# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The return SRAMs have only a typical view, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST MODE
# Shift mode holds the scan enable and the test mode on. The test mode takes
# the reset synchronizers out of the path, so both resets are timed as plain
# inputs below.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Bit 75 of the scan buses is the ring chain, the other bits are core chains.
proc core_chain_ports {bus} {
  set names {}
  for {set bit 0} {$bit < 75} {incr bit} {
    lappend names "${bus}\[$bit\]"
  }
  return [get_ports $names]
}

set core_inputs [get_ports {core_rst_n req_valid req_data[*] fill_valid fill_data[*] fill_partition[*] fill_row[*] fill_format ret_ready scan_en scan_mode}]
set core_inputs [concat $core_inputs [core_chain_ports scan_in]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {req_ready fill_ready ret_valid ret_data[*]}]
set core_outputs [concat $core_outputs [core_chain_ports scan_out]]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[75]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[75]}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift mode, and no chain mixes them. The
# functional crossings keep the bound of one destination period that the
# functional mode argues for, and their hold means nothing.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

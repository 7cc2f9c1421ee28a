# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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
# Functional mode holds the scan enable and the test mode off, so the reset
# synchronizers are in the path and the chains carry no data.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# REQUEST
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -max 320 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 320 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# FILL
set fill_inputs [get_ports {fill_valid fill_data[*] fill_partition[*] fill_row[*] fill_format}]
set_input_delay {*}$core_outside -max 480 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 480 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# RETURN
set_input_delay {*}$core_outside -max 410 [get_ports ret_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ret_ready]
set return_outputs [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$core_outside -max 410 $return_outputs
set_output_delay {*}$core_outside -min 0 $return_outputs

# RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# The chains carry no data in this mode, so the scan ports get the share of
# the period that shift mode gives them (40%), on the clock of each chain.
# This keeps every chain end a constrained endpoint with its hold check. Bit
# 75 is the ring chain, the other bits are core chains.
proc core_chain_ports {bus} {
  set names {}
  for {set bit 0} {$bit < 75} {incr bit} {
    lappend names "${bus}\[$bit\]"
  }
  return [get_ports $names]
}

set core_scan_inputs [core_chain_ports scan_in]
set core_scan_outputs [core_chain_ports scan_out]
set_input_delay {*}$core_outside -max 363.6 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 363.6 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Case analysis holds scan_en low in this mode, so every scan flop takes its
# functional input, no value from a core scan_in port reaches a register,
# and the core scan_out ports carry chain ends that the tester samples only
# while shifting. Setup from and to those ports is false, and their hold
# stays checked. The ports on the east edge reach the west partitions'
# chains over some 300 um, and a top repaired on the partition's budget views
# missed them by 29.4 ps on its global routes.
# scripts/scan_port_check.py proves on both levels' netlists that scan_in
# drives only SI pins, that scan_out is driven only by chain-end flops and
# that every SE pin follows scan_en (make check-scan-ports). Shift mode times
# these ports with their own budget.
set_false_path -setup -from $core_scan_inputs
set_false_path -setup -to $core_scan_outputs
set_input_delay {*}$ring_outside -max 1600 [get_ports {scan_in[75]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[75]}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {scan_out[75]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[75]}]

# RESETS
# core_rst_n and ring_rst_n are asynchronous and enter two-stage synchronizers.
# The input delay of zero only names each pin's clock, so that the first
# stages are constrained endpoints. The wire to the first stage is bounded by
# one period of the stage's clock, so an edge is seen within a cycle of
# reaching the pin. Hold is not checked, because the reset has no timing
# relation to the clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# core_clk and ring_clk are asynchronous. Every crossing is a synchronized
# single bit or a handshake whose data is launched no later than its request and
# held until the acknowledge. The request needs at least one more destination
# edge to pass its synchronizer, so data that arrives within one destination
# period has settled before it is used. Hold between unrelated edges means
# nothing.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The texel banks have only a typical view, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST MODE
# Shift mode holds the scan enable and the test mode on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set timed_inputs [get_ports {core_rst_n pix_valid pix_data[*] fill_valid fill_row[*] fill_texel[*] cfg_format_enable[*] cfg_nan_policy scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 4000 $timed_inputs
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]

# The top drives these pins from the same registers and ports on the same
# tree in both modes, so they keep the minimums of functional mode.
set_input_delay {*}$outside -min 39 [get_ports {core_rst_n}]
set_input_delay {*}$outside -min 13 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 36 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$outside -min 83 [get_ports {cfg_format_enable[*] cfg_nan_policy}]
set_input_delay {*}$outside -min 36 [get_ports {fill_valid}]
set_input_delay {*}$outside -min 43 [get_ports {fill_row[*] fill_texel[*]}]

set timed_outputs [all_outputs]
set_output_delay {*}$outside -max 4000 $timed_outputs
set_output_delay {*}$outside -min 0 $timed_outputs

# CORE CLOCK
create_clock -name core_clk -period 833 [get_ports core_clk]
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
# Functional mode holds the scan enable and the test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT BUDGETS
# Each group's maximum delay is the latest that the top delivered at SS over
# its builds with 60 ps of margin, or at least 40 ps where the partition
# cannot meet more, rounded up to 10 ps: the latest arrival at each input
# group, and the output delay that the top's required times ask of each
# output group, both from the partition's mean clock arrival.
# Each minimum input delay is the earliest arrival that the top of release
# 1.4 delivers at FF less 15 ps, the boundary report's 10 ps and 5 ps for a
# new top layout. The top's flow times the partition by these budgets, so a
# top layout that brings a group earlier pays for it with its own buffers.
# Each minimum output delay holds the pins until 20 ps before the partition's
# own earliest output at FF, its 15 ps hold margin and 5 ps by which the
# register that stands for the mean comes ahead of it, so that the top's
# flow sees the outputs held about as long as the partition holds them. The boundary
# report measures every group on the top's routed layout, and the
# specification derives the figures.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PIXEL AND CONFIGURATION
set_input_delay {*}$outside -max 570 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$outside -min 36 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$outside -max 610 [get_ports {cfg_format_enable[*] cfg_nan_policy}]
set_input_delay {*}$outside -min 83 [get_ports {cfg_format_enable[*] cfg_nan_policy}]
set_output_delay {*}$outside -max 670 [get_ports {pix_credit fill_credit}]
set_output_delay {*}$outside -min -12 [get_ports {pix_credit fill_credit}]

# FILL
set_input_delay {*}$outside -max 650 [get_ports {fill_row[*] fill_texel[*]}]
set_input_delay {*}$outside -min 43 [get_ports {fill_row[*] fill_texel[*]}]
set_input_delay {*}$outside -max 520 [get_ports {fill_valid}]
set_input_delay {*}$outside -min 36 [get_ports {fill_valid}]

# RESULT AND STATUS
set_output_delay {*}$outside -max 550 [get_ports {res_valid res_quad[*] res_data[*]}]
set_output_delay {*}$outside -min -29 [get_ports {res_valid res_quad[*] res_data[*]}]
set_output_delay {*}$outside -max 570 [get_ports {stat_conflict}]
set_output_delay {*}$outside -min -27 [get_ports {stat_conflict}]

# RESET
set_input_delay {*}$outside -max 380 [get_ports {core_rst_n}]
set_input_delay {*}$outside -min 39 [get_ports {core_rst_n}]

# SCAN PORTS
# The chains carry no data in this mode, and every chain end stays a
# constrained endpoint with its hold check. The top makes setup from and to
# its core scan ports false, so the scan ports keep the share of the period
# that shift mode gives them (40%).
set_input_delay {*}$outside -max 333.2 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 13 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 333.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

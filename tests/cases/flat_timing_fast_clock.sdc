# A core clock of 300 ps, far below what the partition can meet.
create_clock -name core_clk -period 300 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

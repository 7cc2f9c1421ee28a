# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells go first, since the first Liberty file sets the units.
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach liberty $::env(SYNTH_MACRO_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# CELLS
set channel [open $::env(SYNTH_DONT_USE)]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
set present {}
foreach cell $dont_use {
  if {[llength [get_lib_cells -quiet $cell]]} {
    lappend present $cell
  }
}
set_dont_use $present

# Flops map to DFFHQN, which layout swaps for SDFH. DFFHQx4, the negative-edge
# and set-reset flops have no scan twin, and the RTL needs no latch.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# RULES
# Registers pair by name with the RTL, none is merged or inverted, so the
# register check of sign-off and the equivalence check can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates of the RTL stay as written, also where an enable is constant.
# The clock gate wrapper names its cell u_icg.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
report_check_types > $out/synth_electrical.txt
report_self_check > $out/synth_self_check.txt

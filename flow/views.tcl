set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
source $::env(FLOW_SETTINGS)
set_thread_count $thread_count
file mkdir $views

# LIBRARIES
# Only the corner of this view is loaded. With several corners in one
# session every view took the slow clock-to-output.
set vt_list {R L SL}
set corner_names {ss SS tt TT ff FF}
if {![dict exists $corner_names $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corner_names]"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_[dict get $corner_names $corner]_nldm_2*] 0]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $results/final.odb

# CONSTRAINTS
# The view is written from the constraints without set_driving_cell, whose
# drive would otherwise be counted into every arc from an input.
set channel [open $::env(SDC_FILE)]
set kept {}
set dropping 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
  }
  if {!$dropping} {
    lappend kept $line
  }
  if {$dropping && ![regexp {\\$} $line]} {
    set dropping 0
  }
}
close $channel
set view_sdc $results/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc

# PARASITICS
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/views_$corner.spef
read_spef $results/views_$corner.spef

# VIEWS
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_clock_latency > $views/${design}_${corner}_clock.rpt

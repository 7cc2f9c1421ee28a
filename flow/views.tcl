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
# A level whose macros have a view a corner names them in view_macro_libs.
set corner_macro_libs $macro_libs
if {[info exists view_macro_libs]} {
  set corner_macro_libs [dict get $view_macro_libs $corner]
}
foreach lib $corner_macro_libs {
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
set view_sdc $views/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc

# PARASITICS
# VIEW_SPEF names sign-off's extraction of this layout where the view is
# timed on it (the top). Without it the flow extracts its own (the
# partition, whose views the top's layout reads).
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  if {![file readable $::env(VIEW_SPEF)]} {
    error "views: parasitics $::env(VIEW_SPEF) not found"
  }
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/views_$corner.spef
  read_spef $views/views_$corner.spef
}

# RESERVED M7 TRACKS
# The abstract blocks every layer that the block uses over the whole die,
# which would close the reserved M7 tracks to the chip's router too. Its M7
# obstruction is cut into strips that cover the block's own tracks and leave
# each reserved track open with its spacing on either side.
proc open_reserved_m7_tracks {lef} {
  set flow_dir [file dirname [info script]]
  source [file join $flow_dir common.tcl]
  source [file join $flow_dir top_m7_tracks.tcl]
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set die [$block getDieArea]
  set edges [list [$die xMin]]
  foreach x [lsort -integer [lindex [m7_tracks] 1]] {
    lappend edges [expr {$x - $keep}] [expr {$x + $keep}]
  }
  lappend edges [$die xMax]
  set strips {}
  foreach {low high} $edges {
    if {$high > $low} {
      lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [microns $low] [microns [$die yMin]] [microns $high] [microns [$die yMax]]]
    }
  }

  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set in_obs 0
  set in_m7 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set in_m7 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set in_m7 [expr {$name eq "M7"}]
      lappend out $line
      if {$in_m7} {
        lappend out {*}$strips
        incr replaced
      }
      continue
    }
    if {$in_m7 && [regexp {^\s*RECT\M} $line]} continue
    lappend out $line
  }
  if {$replaced != 1} {
    error "the abstract $lef has $replaced M7 obstructions, expected one"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "views: M7 obstruction of $lef cut into [llength $strips] strips around the reserved tracks"
}

# VIEWS
# The abstract marks every pin as a signal pin, so the clock ports are set
# to USE CLOCK for the cluster's tools.
proc mark_clock_pins {lef} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  set channel [open $lef]
  set text [read $channel]
  close $channel
  foreach port $ports {
    set pattern "(\n  PIN $port\n(?:    \[^\n\]*\n)*?    USE )SIGNAL ;"
    if {[regsub $pattern $text "\\1CLOCK ;" text] != 1} {
      error "views: no signal pin $port in $lef"
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "views: [join $ports { }] marked USE CLOCK in $lef"
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  if {[info exists m7_reserved_period]} {
    open_reserved_m7_tracks $views/$design.lef
  }
  mark_clock_pins $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_clock_latency > $views/${design}_${corner}_clock.rpt

# LEAKAGE
# The level's leakage at this corner, its macros and hardened blocks by their
# own views, goes into the view as the cell's leakage, so that the top is
# laid out on the views that the cluster receives.
with_output_to_variable power_text {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s} $power_text -> leakage_watts]} {
  error "views: no total leakage in the power report"
}
set channel [open $views/${design}_$corner.leakage w]
puts $channel "$leakage_watts W"
close $channel
puts [exec python3 [file join [file dirname [info script]] view_leakage.py] $views/${design}_$corner.lib \
  --watts $leakage_watts --note "report_power at $corner, macros and blocks by their views"]

# BUDGET VIEW
# The top's flow reads a copy of the view whose port arcs give the
# partition's budgets, from the mean clock arrival at its registers, so that
# its placement and repair work to the budgets rather than to this layout.
# The copy carries the boundary report's margins (see the settings). The
# scan ports take their budgets too: the top makes setup from and to its core
# scan ports false, so only their minimums bind there.
if {[info exists budget_view_setup_margin]} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  file mkdir $views/budget
  puts [exec python3 [file join [file dirname [info script]] budget_view.py] $views/${design}_$corner.lib \
    --sdc $::env(SDC_FILE) --mean $mean --setup-margin $budget_view_setup_margin --hold-margin $budget_view_hold_margin \
    --derate {*}$budget_view_derates \
    --name ${design}_budget_$corner --out $views/budget/${design}_$corner.lib]
}

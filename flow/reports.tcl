# STAGE REPORT
# Area, threshold voltage share, clock tree and slack of a stage, written to
# STAGE_summary.rpt with the worst paths beside it. Taps, fillers and decaps
# are counted apart, so the standard-cell area is that of the logic.
proc stage_report {stage} {
  global results
  set block [ord::get_db_block]
  set cell_area 0.0
  set tap_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  set cell_count 0
  set slvt_count 0
  set tree_slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[string match *_SL $name]} {
        incr slvt_count
        if {[string match clk* [$inst getName]] || [regexp {^(SDF|ICG)} $name]} {
          incr tree_slvt
        }
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set slvt_share [expr {100.0 * $slvt_count / $cell_count}]

  set lines {}
  lappend lines [format "core area          %10.1f um2" $core_area]
  lappend lines [format "standard cells     %10.1f um2  (%d cells)" $cell_area $cell_count]
  lappend lines [format "taps               %10.1f um2" $tap_area]
  lappend lines [format "fillers and decaps %10.1f um2" $fill_area]
  lappend lines [format "macros             %10.1f um2" $macro_area]
  lappend lines [format "utilization        %10.1f %%" $utilization]
  lappend lines [format "SLVT share         %10.1f %%  (%d cells, %d of them tree cells or registers)" $slvt_share $slvt_count $tree_slvt]
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    foreach {check side} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      lappend lines [format "%-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $check $name $worst $total]
    }
  }

  set channel [open $results/${stage}_summary.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines {
    puts "$stage: $line"
  }
  if {$tree_slvt} {
    error "$tree_slvt tree cells or registers are SLVT"
  }
  if {$slvt_share > $::slvt_cap_pct} {
    error "SLVT share [format %.1f $slvt_share] % is over the flow's cap of $::slvt_cap_pct %"
  }

  report_clock_latency > $results/${stage}_clock.rpt
  report_clock_skew >> $results/${stage}_clock.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $results/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $results/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_limits.rpt
}

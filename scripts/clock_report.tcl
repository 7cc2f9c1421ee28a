set platform $::env(PLATFORM_DIR)
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set check "clock_report $level $corner"

proc fail {text} {
  global check
  puts "$check: FAIL: $text"
  exit 1
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "$file not found"
    }
  }
}

# LIMITS
# The specification sizes the partition outline for 52% utilization at the
# end of the flow, counting standard cells with taps and macros over the
# core. It gives no limit for skew or insertion delay at either level, so
# those are reported only.
# A speed grade's level carries the grade after its name (filter_partition_1200mhz).
set utilization_limits {filter_partition 52.0}
set level_name [regsub {_[0-9]+mhz$} $level {}]

# LAYOUT
require_files [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBERTY) [list $::env(CLOCK_DEF) $::env(CLOCK_SDC)]]
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  require_files [list $::env(CLOCK_SPEF)]
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$check: parasitics $parasitics"

# UTILIZATION
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set faults {}
set lines {}
if {[dict exists $utilization_limits $level_name]} {
  set limit [dict get $utilization_limits $level_name]
  lappend lines [format "utilization %.1f %% (limit %.1f %%)" $utilization $limit]
  if {$utilization > $limit} {
    lappend faults [format "utilization %.1f %% is over %.1f %%" $utilization $limit]
  }
} else {
  lappend lines [format "utilization %.1f %% (no limit)" $utilization]
}

# CLOCK TREES
# Each clock is followed from its port through buffers, inverters and clock
# gates to its sinks. A register hangs on the tree when it meets a buffer or
# an inverter on its way and its own clock net is one that the tree builder
# marked as a clock net. The mark keeps a port buffer placed before the tree
# from passing for one. A buffer or inverter on the way drives no load when
# its outputs reach no sink, output port or clock gate, directly or through
# other buffers and inverters, and any such cell fails the report.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

proc is_block {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

proc is_clock_net {net} {
  set found [[ord::get_db_block] findNet [get_full_name $net]]
  expr {$found ne "NULL" && [$found getSigType] eq "CLOCK"}
}

proc sinks_of {port} {
  global register_pins tree_cells unloaded
  set found {}
  set order {}
  set loaded {}
  set children {}
  set nets [list [list [get_nets -of_objects $port] 0 ""]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth driver
    if {$driver ne "" && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      dict set loaded $driver 1
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set cell_name [get_full_name $cell]
        lappend order $cell_name
        if {$driver ne ""} {
          dict lappend children $driver $cell_name
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend nets [list $output_net [expr {$depth + 1}] $cell_name]
          }
        }
        continue
      }
      if {$driver ne ""} {
        dict set loaded $driver 1
      }
      if {[is_block $cell]} {
        lappend found [list macro $pin $depth]
      } elseif {[dict exists $register_pins $name]} {
        if {![is_clock_net $net]} {
          set depth 0
        }
        lappend found [list register $pin $depth]
      } elseif {[get_property $cell is_clock_gate]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [list [get_nets -of_objects $output] $depth ""]
        }
      } else {
        lappend found [list other $pin $depth]
      }
    }
  }

  # Loads of each buffer and inverter, from the deepest up
  set tree_cells [llength $order]
  set unloaded {}
  foreach cell_name [lreverse $order] {
    if {[dict exists $children $cell_name]} {
      foreach child [dict get $children $cell_name] {
        if {[dict exists $loaded $child]} {
          dict set loaded $cell_name 1
        }
      }
    }
    if {![dict exists $loaded $cell_name]} {
      lappend unloaded [list $cell_name [get_property [get_cells $cell_name] ref_name]]
    }
  }
  return $found
}

proc statistics {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $values 0] $mean [lindex $values end]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    lappend faults "$name has [llength $sources] sources"
    continue
  }
  set sinks [sinks_of $sources]
  lappend lines [format "%s: %d buffers and inverters, %d without a load" $name $tree_cells [llength $unloaded]]
  if {[llength $unloaded]} {
    lassign [lindex [lsort -index 0 $unloaded] 0] example master
    lappend faults "$name: [llength $unloaded] of $tree_cells buffers and inverters drive no load, first $example ($master)"
  }

  set latencies {}
  set macro_latencies {}
  set macro_masters {}
  set untreed 0
  foreach sink $sinks {
    lassign $sink kind pin depth
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    if {$kind eq "register"} {
      lappend latencies $arrival
      if {$depth == 0} {
        incr untreed
      }
    } else {
      lappend macro_latencies $arrival
      dict lappend macro_masters [get_property [get_cells -of_objects $pin] ref_name] $arrival
    }
  }
  if {[llength $latencies] == 0} {
    lappend faults "$name reaches no register"
    continue
  }
  if {$untreed == [llength $latencies]} {
    lappend faults "no clock tree on $name: none of its [llength $latencies] registers hangs on a tree"
  } elseif {$untreed} {
    lappend faults "$untreed of [llength $latencies] registers of $name hang on no tree"
  }
  lassign [statistics $latencies] earliest mean latest
  lappend lines [format "%s: %d registers, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps (no limit)" \
    $name [llength $latencies] $earliest $latest $mean [expr {$latest - $earliest}]]
  if {[llength $macro_latencies]} {
    lassign [statistics $macro_latencies] earliest mean latest
    lappend lines [format "%s: %d macro clock pins and other sinks, arrival %.1f to %.1f ps (mean %.1f)" \
      $name [llength $macro_latencies] $earliest $latest $mean]
    dict for {master arrivals} $macro_masters {
      lassign [statistics $arrivals] earliest mean latest
      lappend lines [format "%s: %d clock pins of %s, arrival %.1f to %.1f ps (mean %.1f)" \
        $name [llength $arrivals] $master $earliest $latest $mean]
    }
  }
}

set channel [open $report w]
foreach line $lines {
  puts $channel "$check: $line"
  puts "$check: $line"
}
close $channel
report_clock_skew >> $report

foreach fault $faults {
  puts "$check: $fault"
}
if {[llength $faults]} {
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"

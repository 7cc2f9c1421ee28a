set level $::env(HANDOFF_LEVEL)
set logs $::env(HANDOFF_LOGS)

proc result {args} {
  puts "handoff_load: [join $args]"
}

# Each step's messages go to a log of its own, which the driver reads.
proc logged {step script} {
  sta::redirect_file_begin [file join $::logs $step.log]
  set status [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$status} {
    result error $step [string map {"\n" " "} $message]
  }
  return $status
}

proc port_pin {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  return [sta::get_port_pin [get_ports $name]]
}

proc net_has_load {pin} {
  set net [sta::Pin_net $pin]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[sta::Pin_is_load $other]} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[sta::Pin_is_load [sta::get_port_pin $port]]} {
      return 1
    }
  }
  return 0
}

# LIBERTY VIEW ALONE
if {$::env(HANDOFF_STEP) eq "liberty"} {
  if {[logged liberty {read_liberty $::env(HANDOFF_LIBERTY)}]} {
    exit 1
  }
  foreach cell [get_lib_cells -quiet */*] {
    result cell [get_name $cell]
  }
  foreach pin [get_lib_pins -quiet $level/*] {
    if {![sta::LibertyPort_has_members $pin] && ![sta::LibertyPort_is_pwr_gnd $pin]} {
      result pin [get_name $pin]
    }
  }
  result done
  exit 0
}

# LIBRARIES
logged kit {
  foreach library $::env(HANDOFF_KIT_LIBERTY) {
    read_liberty $library
  }
}
if {$::env(HANDOFF_VIEW_LIBERTY) ne ""} {
  logged view {
    foreach library $::env(HANDOFF_VIEW_LIBERTY) {
      read_liberty $library
    }
  }
}

# NETLIST
if {[logged netlist {read_verilog $::env(HANDOFF_NETLIST); link_design $level}]} {
  exit 1
}

# PORTS AND INSTANCES
set channel [open [file join $logs ports.txt] w]
foreach port [get_ports *] {
  puts $channel "[get_full_name $port] [get_property $port direction]"
}
close $channel
result ports [llength [get_ports *]]

set instances 0
array set without_liberty {}
array set macros {}
foreach instance [get_cells *] {
  incr instances
  set master [get_property $instance ref_name]
  if {[lsearch -exact $::env(HANDOFF_MACROS) $master] >= 0} {
    incr macros($master)
  }
  if {[get_property $instance liberty_cell] eq "NULL"} {
    incr without_liberty($master)
  }
}
result instances $instances
foreach master [lsort [array names macros]] {
  result macro $master $macros($master)
}
foreach master [lsort [array names without_liberty]] {
  result unresolved $master $without_liberty($master)
}

# PARASITICS
if {$::env(HANDOFF_SPEF) ne ""} {
  if {![logged spef {read_spef $::env(HANDOFF_SPEF)}]} {
    set annotation [file join $logs annotation.log]
    sta::redirect_file_begin $annotation
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end

    # Drivers listed after the first count are unannotated, after the second
    # partly annotated.
    set channel [open $annotation]
    set section ""
    set unannotated_nets {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        result unannotated_drivers $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        result partial_drivers $count
      } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [port_pin $name]
        if {$section eq "partial"} {
          result partial $name
        } elseif {[net_has_load $pin]} {
          result unannotated_loaded $name
          lappend unannotated_nets [get_full_name [sta::Pin_net $pin]]
        } else {
          result driver_only $name
          set net [sta::Pin_net $pin]
          if {$net ne "NULL" && $net ne ""} {
            lappend unannotated_nets [get_full_name $net]
          }
        }
      } elseif {[string trim $line] ne ""} {
        result unparsed annotation $line
      }
    }
    close $channel

    set driven 0
    foreach net [get_nets *] {
      set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[sta::Pin_is_driver $pin]} {
          lappend drivers $pin
          break
        }
      }
      if {[llength $drivers] > 0} {
        incr driven
      }
    }
    result nets [llength [get_nets *]] driven $driven unannotated [llength [lsort -unique $unannotated_nets]]
  }
}

# CONSTRAINTS
if {$::env(HANDOFF_SDC) eq ""} {
  result done
  exit 0
}
if {[logged sdc {read_sdc $::env(HANDOFF_SDC)}]} {
  result done
  exit 0
}

# PORT CHECKS
# The findings of check_setup -no_input_delay -no_output_delay -no_clock
# -unconstrained_endpoints -loops, taken as lists rather than as report text.
sta::redirect_file_begin [file join $logs check.log]
set errors [sta::check_timing_cmd 1 1 0 1 1 1 0]
sta::redirect_file_end
foreach error $errors {
  set message [lindex $error 0]
  set objects [lrange $error 1 end]
  if {[regexp {input port.*set_input_delay} $message]} {
    foreach name $objects {
      set pin [port_pin $name]
      if {[sta::is_clock_src $pin]} {
        result clock_input $name
      } elseif {[sta::pin_case_logic_value $pin] in {0 1}} {
        result case_input $name [sta::pin_case_logic_value $pin]
      } else {
        result no_input_delay $name
      }
    }
  } elseif {[regexp {output port.*set_output_delay} $message]} {
    foreach name $objects {
      result no_output_delay $name
    }
  } elseif {[regexp {unconstrained endpoint} $message]} {
    foreach name $objects {
      result unconstrained_endpoint $name
    }
  } elseif {[regexp {unclocked register} $message]} {
    foreach name $objects {
      result unclocked $name
    }
  } elseif {[regexp {combinational loop} $message]} {
    result loops [llength $objects]
  } else {
    result unknown_check $message
  }
}
result interface inputs [llength [all_inputs]] outputs [llength [all_outputs]] clocks [llength [all_clocks]]
result done

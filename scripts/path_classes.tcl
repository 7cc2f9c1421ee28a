set flow_dir [file join [file dirname [info script]] .. flow]
set input_db $::env(CLASS_DB)
source $flow_dir/load.tcl
source $flow_dir/corners.tcl
set check "path_classes [file tail $input_db]"

# PARASITICS
# A routed stage is read with the extraction given, an earlier one on its
# global routes or its placement.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set parasitics "extracted, $::env(CLASS_SPEF)"
} elseif {[string match *global_route* $input_db]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  if {[info exists pre_global_route_hook]} {
    source $pre_global_route_hook
  }
  global_route
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
read_constraints $::env(SDC_FILE)

# PATH CLASSES
# Each setup endpoint at the slow corner falls in the first class whose
# startpoint and endpoint patterns both match. A port is named port:NAME,
# a register or macro by its instance.
set classes(top) {
  scan_ports          {port:scan_in*}                   {*}
  scan_ports          {*}                               {port:scan_out*}
  request_port        {port:req_*}                      {*}
  request_port        {*}                               {port:req_ready}
  fill_port           {port:fill_*}                     {*}
  fill_port           {*}                               {port:fill_ready}
  return_port         {port:ret_*}                      {*}
  return_port         {*}                               {port:ret_*}
  ring                {port:ring_* u_ring_unit.*}       {*}
  reset               {port:core_rst_n u_reset_control.*} {*}
  pixel_drive         {u_request_input.*}               {u_partition?}
  fill_broadcast      {u_fill_input.*}                  {u_partition?}
  credits             {u_partition?}                    {u_request_input.* u_fill_input.*}
  partition_return    {u_partition?}                    {u_return_buffer.*}
  partition_status    {u_partition?}                    {*}
  request_input       {u_request_input.*}               {*}
  fill_unpack         {u_fill_input.*}                  {*}
  return_buffer       {u_return_buffer.*}               {*}
  other               {*}                               {*}
}
set classes(partition) {
  scan_ports          {port:scan_in*}                   {*}
  scan_ports          {*}                               {port:scan_out*}
  input_ports         {port:*}                          {*}
  output_ports        {*}                               {port:*}
  bank_inputs         {*}                               {u_bank?.u_ram}
  bank_read           {u_bank?.u_ram}                   {*}
  interpolator        {u_interpolator.*}                {*}
  queue_and_arbiter   {u_pixel_queue.* u_fill_buffer.* u_bank_arbiter.*} {*}
  other               {*}                               {*}
}

proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  get_full_name [get_cells -of_objects $pin]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set limit $::env(CLASS_SLACK_LIMIT)
set channel [open $::env(CLASS_REPORT) w]

# Setup at the slow corner, then hold at the fast one.
foreach {check_kind delay scene} {setup max slow hold min fast} {
  array unset worst
  array unset example
  array unset worst_path
  array unset count
  array unset failing
  array unset shown
  set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
  foreach path $paths {
    set start [point_name [get_property $path startpoint]]
    set end [point_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach {class start_patterns end_patterns} $classes($level) {
      if {[matches $start $start_patterns] && [matches $end $end_patterns]} {
        break
      }
    }
    if {![info exists worst($class)] || $slack < $worst($class)} {
      set worst($class) $slack
      set example($class) "$start -> $end"
      set worst_path($class) $path
    }
    incr count($class)
    if {$slack < 0} {
      incr failing($class)
    }
  }

  set header [format "%s: %s at %s, parasitics from %s, endpoints with slack under %s ps" $check $check_kind \
    [string toupper [expr {$scene eq "slow" ? "ss" : "ff"}]] $parasitics $limit]
  puts $header
  puts $channel $header
  foreach {class - -} $classes($level) {
    if {![info exists worst($class)] || [info exists shown($class)]} {
      continue
    }
    set shown($class) 1
    set failed [expr {[info exists failing($class)] ? $failing($class) : 0}]
    set line [format "%s: %-18s worst %7.1f ps  endpoints %5d  failing %5d  %s" $check $class $worst($class) \
      $count($class) $failed $example($class)]
    puts $line
    puts $channel $line
  }

  # The worst path of each class in full.
  foreach class [lsort [array names worst_path]] {
    set path $worst_path($class)
    puts $channel "\n$check_kind: $class"
    report_checks -path_delay $delay -scene $scene -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -format full_clock_expanded -fields {slew cap fanout} > $::env(CLASS_REPORT).path
    set detail [open $::env(CLASS_REPORT).path]
    puts $channel [read $detail]
    close $detail
  }
}
file delete -force $::env(CLASS_REPORT).path
close $channel

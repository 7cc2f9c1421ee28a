# PARTITIONS
# Partition p stands at column and row {x y} of the array, counted from the
# south-west, all in R0.
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [dbu $partition_width]
set height [dbu $partition_height]
set west [$core xMin]
set south [expr {[$core yMin] + [dbu $south_band]}]
set column_step [expr {$width + [dbu $vertical_channel]}]
set row_step [expr {$height + [dbu $horizontal_channel]}]

foreach {name place} $partition_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "no $partition_master instance $name"
  }
  lassign $place column row
  set x [snap_up [expr {$west + $column * $column_step}] [lindex $partition_step 0]]
  set y [snap_up [expr {$south + $row * $row_step}] [lindex $partition_step 1]]
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# RETURN SRAMS
# One SRAM for each partition, flush with the south core edge at the middle
# of its quarter of the band, pins to the west.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  error "expected 4 instances of $ram_master, found [llength $rams]"
}
set quarter [expr {[$core dx] / 4}]
foreach slot {0 1 2 3} index $ram_order {
  set inst [$block findInst [lindex $rams $index]]
  set x [snap_down [expr {$west + $slot * $quarter + ($quarter - [[$inst getMaster] getWidth]) / 2}] [lindex $macro_step 0]]
  set y [snap_up [$core yMin] [lindex $macro_step 1]]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# CHANNELS
# Soft blockages keep the placed logic out of the channels, where only clock
# buffers and repeaters may stand. Repair buffers may still go there.
foreach box [channel_boxes] {
  create_blockage -soft -region [lmap value $box {microns $value}]
}

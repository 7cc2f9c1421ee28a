# BANK COLUMNS
# Banks 0 to 3 stand in the west column and 4 to 7 in the east column, each
# from north to south. Their pins face the crossbar in the middle.
set block [ord::get_db_block]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected 8 instances of $bank_master, found [llength $banks]"
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [$master getWidth]
set bank_height [$master getHeight]
set gap [dbu $bank_column_gap]
set column_height [expr {4 * $bank_height + 3 * $gap}]
set top [snap_down [expr {([$core yMin] + [$core yMax] + $column_height) / 2}] [lindex $macro_step 1]]
set west_x [snap_up [$core xMin] [lindex $macro_step 0]]
set east_x [snap_down [expr {[$core xMax] - $bank_width}] [lindex $macro_step 0]]

foreach name $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$top - ($row + 1) * $bank_height - $row * $gap}]
  if {$index < 4} {
    set x $west_x
    set orient $bank_orient_west
  } else {
    set x $east_x
    set orient $bank_orient_east
  }
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# A soft blockage keeps a strip in front of each column's pins free of the
# placed logic, so that hold buffers for the bank inputs find room there
# after the clock tree.
set strip [dbu $pin_keepout_width]
set halo_x [dbu [lindex $macro_halo 0]]
set low [expr {$top - $column_height}]
set west_edge [expr {$west_x + $bank_width + $halo_x}]
set east_edge [expr {$east_x - $halo_x}]
create_blockage -soft -region [list [microns $west_edge] [microns $low] [microns [expr {$west_edge + $strip}]] [microns $top]]
create_blockage -soft -region [list [microns [expr {$east_edge - $strip}]] [microns $low] [microns $east_edge] [microns $top]]

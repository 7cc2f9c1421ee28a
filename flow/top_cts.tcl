# VERTICAL CHANNEL
# Repair put buffers of the fill and result nets into the vertical channel,
# the only free sites between the partition columns, and their wires then
# crowded its mouths and the horizontal channel beside it. Once the tree
# stands, the vertical channel becomes an exclusive region that holds only
# the tree buffers and taps already there. Repeaters stay free to use the
# horizontal channel, next to the partition pins that face it.
set block [ord::get_db_block]
set region [odb::dbRegion_create $block top_vertical_channel]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region top_vertical_channel]
set boxes [lrange [channel_boxes] 0 0]
foreach channel $boxes {
  odb::dbBox_create $region {*}$channel
}

set kept 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set inside 0
  foreach channel $boxes {
    lassign $channel llx lly urx ury
    if {[$box xMax] > $llx && [$box xMin] < $urx && [$box yMax] > $lly && [$box yMin] < $ury} {
      set inside 1
    }
  }
  if {!$inside} continue
  set name [[$inst getMaster] getName]
  set tree 0
  if {[string match BUF* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set tree 1
      }
    }
  }
  if {$tree || [string match TAPCELL* $name]} {
    $group addInst $inst
    incr kept
  }
}
puts "channels: $kept tree buffers and taps kept in the vertical channel, other cells placed outside"

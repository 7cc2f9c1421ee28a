set level $::env(HANDOFF_LEVEL)

proc result {args} {
  puts "handoff_lef: [join $args]"
}

# READ
foreach lef $::env(HANDOFF_KIT_LEF) {
  read_lef $lef
}
result block
read_lef $::env(HANDOFF_LEF)

# MACRO
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  result error lef "no MACRO $level"
  exit 1
}
result class [$master getType]
result size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]

# PINS
foreach terminal [$master getMTerms] {
  set layers {}
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
  }
  result pin [$terminal getName] [$terminal getSigType] [$terminal getIoType] [join [lsort -unique $layers] ,]
}

# OBSTRUCTIONS
set layers {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    lappend layers [$layer getName]
  }
}
result obstruction [join [lsort -unique $layers] ,]
result done

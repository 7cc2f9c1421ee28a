# THRESHOLD VOLTAGE SWAPS
# The flavors of a cell share outline and pin shapes, and differ only in the
# threshold voltage implant. Every pair is checked once on the LEF views.
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc same_footprint {master target} {
  set pair "[$master getName] [$target getName]"
  if {![dict exists $::footprints $pair]} {
    dict set ::footprints $pair [expr {[pin_shapes $master] eq [pin_shapes $target]}]
    if {![dict get $::footprints $pair]} {
      puts "threshold voltage: $pair differ in outline or pin shapes, left out"
    }
  }
  dict get $::footprints $pair
}
set footprints {}

proc on_clock_network {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return 1
  }
  set register [string match SDFH* [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$register && [$iterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} continue
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [llength [get_property $pin clocks]]} {
      if {!($register && [get_property $pin is_register_clock])} {
        return 1
      }
    }
  }
  return 0
}

# V7 AT STRAP ENDS
# The M7 straps stop at the core edge, while the last M8 strap reaches 0.8 um
# past it. Where a V7 array between the two reaches past the end of its M7
# strap, the cuts lack their end-of-line enclosure, so that array is removed.
# The M8 strap keeps its vias to M9.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set v7 [$tech findLayer V7]
set enclosure [dbu 0.011]
set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        dict lappend straps [$box xMin] [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    set open_ends {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set cuts {}
      set x_low {}
      foreach shape [$box getViaBoxes] {
        if {[$shape getTechLayer] eq $v7} {
          lappend cuts [$shape yMin] [$shape yMax]
        } elseif {[$shape getTechLayer] eq $m7} {
          set x_low [$shape xMin]
        }
      }
      if {![llength $cuts] || $x_low eq ""} continue
      set low [tcl::mathfunc::min {*}$cuts]
      set high [tcl::mathfunc::max {*}$cuts]
      set enclosed 0
      if {[dict exists $straps $x_low]} {
        foreach span [dict get $straps $x_low] {
          lassign $span bottom top
          if {$bottom <= $low - $enclosure && $top >= $high + $enclosure} {
            set enclosed 1
          }
        }
      }
      if {!$enclosed} {
        lappend open_ends $box
      }
    }
    foreach box $open_ends {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "finish: $removed V7 arrays past the end of their M7 strap removed"

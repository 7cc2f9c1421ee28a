source [file join [file dirname [info script]] settings_top.tcl]

# PLACEMENT
# The fill input registers stand beside the west pins (see global_place.tcl).
set port_registers {
  {fill_*} 10.0
}

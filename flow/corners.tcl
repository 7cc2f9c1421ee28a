# REPAIR CORNERS
# The stages after placement time setup at the slow corner and hold at the
# slow and the fast one. load.tcl has read the slow libraries, so the fast
# ones are read here and each corner becomes a scene of its own. A macro
# with a fast view of its own names it in fast_macro_libs. The banks have
# one timing view, which serves both scenes.
set slow_libraries {}
set fast_libraries {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libraries [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*] 0]
    set fast [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2*] 0]
    read_liberty $fast
    lappend fast_libraries $fast
  }
}
set fast_macros $macro_libs
if {[info exists fast_macro_libs]} {
  set fast_macros $fast_macro_libs
  foreach lib $fast_macros {
    if {$lib ni $macro_libs} {
      read_liberty $lib
    }
  }
}
define_scene slow -liberty [concat $slow_libraries $macro_libs]
define_scene fast -liberty [concat $fast_libraries $fast_macros]

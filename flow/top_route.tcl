# RESERVED M7 TRACKS
# The grid is built, so the reserved tracks are blocked now, ahead of the
# first routing, and the grid is held off them.
source [file join [file dirname [info script]] top_m7_tracks.tcl]
reserve_m7_tracks
check_m7_supplies

source [file join [file dirname [info script]] settings_partition.tcl]

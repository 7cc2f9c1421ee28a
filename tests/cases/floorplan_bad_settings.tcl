source [file join [file dirname [info script]] ../../flow/settings_partition.tcl]

# BROKEN TARGETS
set max_routing_layer M7               ;# the partition routes up to M6
set bank_orient_west R0                ;# the west column is MY
set pin_sides {
  top    {core_clk core_rst_n pix_* fill_* cfg_* stat_conflict scan_en scan_mode scan_in* res_*}
  bottom {scan_out*}
}

# CORE GRID
# The partitions block M1 to M6, so the band straps stop at their edges. The
# M7 landings of the stacked vias are as wide as an M9 strap, so each covers
# about 25 M7 tracks, some of them among the tracks kept for chip routes.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# PARTITION GRID
# The partition supply pins are its M6 straps, joined from the M9 straps
# above them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $stack_cut_pitch

# SRAM GRID
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_master -halo $macro_grid_halo
add_pdn_connect -grid rams -layers {M4 M5}

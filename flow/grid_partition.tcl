# CORE GRID
# Rails on M1 and M2 follow the rows. M5 straps run north to south, M6 straps
# east to west, and the M6 straps are the supply pins of the partition.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK GRID
# The bank supply pins run east to west on M4 under the M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo $macro_grid_halo
add_pdn_connect -grid banks -layers {M4 M5}

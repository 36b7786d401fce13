source flow/supply_nets.tcl

# Metal1 rails, and TopMetal1 straps that are the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 pins, up to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

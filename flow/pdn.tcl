# Power grid of gavarnie_ec

# Supply nets
# The memories' array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and supply pins
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps
# They stand in a grid of their own because pdngen takes the rails below a
# parallel Metal5 strap for unconnected channels (PDN-0179). Every strap must
# lie in the middle of a row: over a rail it meets the rail's via stack to
# TopMetal1, which shorts a strap of the other net and, on its own net, puts
# TopVia1 cuts onto each other (TV1.a). pdngen sets the VSS straps half a pitch
# from the VDD ones, so the pitch is an even number of rows (14).
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 52.92 -offset 24.57
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Memory grid
# Metal5 straps cross the memories' upright Metal4 supply pins.
define_pdn_grid -name memories -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 25.2 -offset 10.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps run north to south and are the block's supply pins. Metal5 straps run east to west over the
# logic, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# A Metal5 strap over a rail, or one wider than 1.4 um (two cuts per via), makes pdngen drop the rail stacks
# under and near it, which leaves bands of rails unconnected. The straps are 1.3 um wide and run midway between
# two rails (rails every 3.78 um from the core edge, so the first VDD strap is centred 39.69 um up).
add_pdn_stripe -grid core -layer Metal5 -width 1.3 -pitch 75.6 -offset 39.04 -spacing 32.72 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over only part of the macro height, so Metal5 straps
# at a 10 um pitch cross every pin, whatever the row's orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
    -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 10.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

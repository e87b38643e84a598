# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: Metal1 rails under upright TopMetal1 stripes, which are the block's supply pins;
# TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# channel buffers: Metal5 stripes across each macro cross its upright Metal4 supply pins and meet
# the TopMetal1 stripes above
define_pdn_grid -name buffers -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary -halo {1.0 1.0}
add_pdn_stripe -grid buffers -layer Metal5 -width 2.2 -pitch 30.0 -offset 6.0
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

# Bank partition power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# The TopMetal1 straps are the partition's supply pins, which the top reaches from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RAM grid
# Metal5 straps cross the RAM's upright Metal4 supply pins and carry them to TopMetal1.
define_pdn_grid -name ram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid ram -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

# Top level power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid and ring
# The ring lines are 8 um wide and 5 um apart, and no TopMetal2 strap runs beside a ring line, which keeps
# every wide TopMetal2 line 5 um from its neighbours.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Each partition's TopMetal1 supply pins are joined from the TopMetal2 straps that cross it.
define_pdn_grid -name bank -macro -cells ppi_bank -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

# spoke RAMs
# Metal5 straps cross the RAM's upright Metal4 supply pins and carry them to TopMetal1.
define_pdn_grid -name ram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid ram -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

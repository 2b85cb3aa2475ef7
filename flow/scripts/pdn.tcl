# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# No ring: the block pins are the TopMetal1 straps, and TopMetal2 is left to the chip.
# The rails rise to TopMetal1 through stacked vias. Metal5 keeps no straps of
# its own, because horizontal straps there leave the rails without channels to
# TopMetal1 (PDN-0179), and the signals need it to cross the strips.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# MEMORY GRID
# Turned by 90 degrees, the memories' Metal4 supply bars run east to west
# under the TopMetal1 straps, which reach them through stacked vias.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}

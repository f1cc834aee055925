# ============================================================================
# pdn.tcl : Metal1 rails, TopMetal1 straps, Metal5 straps over SRAMs
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal1 straps are the block's supply pins, where the chip's TopMetal2
# grid joins them. The rails reach them through stacked vias. Metal5 runs
# parallel to the rails, and a Metal5 strap between the two would leave most
# rails without a via, so Metal5 straps stand over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAM supply pins run north to south on Metal4. Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_.*} -orient {R0 MX MY R180} \
  -voltage_domains CORE -halo {2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 30.24 -offset 10.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# A segment turned by 90 degrees has its supply pins east to west, where
# the TopMetal1 straps cross them directly.
define_pdn_grid -macro -name sram_turned -cells {RM_IHPSG13_2P_.*} -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo {2 2}
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

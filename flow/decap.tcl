# ============================================================================
# decap.tcl : decoupling cells ahead of detailed routing
# ============================================================================

# The kit's decap cells are placed before detailed routing, so that the
# router sees their Metal1 and routes around it; placed as fill after
# routing they break rule M1.b. The cells go where the static IR drop of
# the grid is largest (insert_decap follows analyze_power_grid), and the
# rows' remaining gaps are filled with plain fillers after routing
# (FILL_CELLS).
#
# Capacitance of each cell (pF): gate area of its two transistors (decap_4:
# 0.42 + 1.0 um by 1 um, decap_8 twice that, from the kit's CDL) times
# about 14 fF/um2 of thin-oxide gate. The total (DECAP_TARGET_PF) is about
# the charge the block switches in one core_clk cycle at the typical
# corner: 133 mW / (1.2 V^2 x 160 MHz) is about 580 pF, taken as 500 pF.

set decap_cells {sg13g2_decap_8 0.040 sg13g2_decap_4 0.020}

estimate_parasitics -global_routing
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells $decap_cells
global_connect

set decap_count 0
set decap_area  0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set report [open $::env(REPORTS_DIR)/5_decap.txt w]
puts $report [format "decap cells %d, area %.0f um2, target %s pF" $decap_count $decap_area $::env(DECAP_TARGET_PF)]
close $report
utl::info FLW 993 [format "decap: %d cells, %.0f um2, target %s pF" $decap_count $decap_area $::env(DECAP_TARGET_PF)]

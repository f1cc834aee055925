# ============================================================================
# grid_currents.tcl : supply currents from a flat-activity grid analysis
# ============================================================================

set def_file $::env(GRID_DEF)
set sdc_file $::env(GRID_SDC)
set out_dir  $::env(GRID_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# ============================================================================
# Views
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}

# The layout's SDC names the slow library in set_driving_cell, so that library
# is read as well. It comes last and so sets the delays, which the currents
# here do not depend on.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_def $def_file
read_sdc $sdc_file

# ============================================================================
# Grid analysis
# ============================================================================

# Without a workload every net toggles at the tool's default activity, so the
# currents are an estimate of the right order and not the sign-off figures.
set_pdnsim_net_voltage -net VDD -voltage 1.20
set_pdnsim_net_voltage -net VSS -voltage 0.00

file mkdir $out_dir
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv \
    -enable_em -em_outfile $out_dir/$net.current.csv
}

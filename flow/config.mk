# ============================================================================
# config.mk : ORFS settings for the lufira_gcr layout
# ============================================================================

export FLOW_DIR = $(FLOW_ROOT)/flow
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# ============================================================================
# Design
# ============================================================================

export PLATFORM            = ihp-sg13g2
export DESIGN_NAME         = lufira_gcr
export DESIGN_NICKNAME     = lufira_gcr
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export VERILOG_FILES       = $(SYNTH_NETLIST)
export SDC_FILE            = $(FLOW_ROOT)/constraints/func.sdc

# The hooks read the constraints again after the scan swap and after the
# clock tree, and the flow has unset SDC_FILE by then.
export FLOW_SDC_FILE       = $(SDC_FILE)

# The layout is closed at the fast grade's core period (specification,
# speed grades), and signed off at it and at the specification's 6.25 ns.
# Synthesis and every stage read the constraints with this period.
export CORE_PERIOD_NS      = 5.555

# The layout leaves scan_en free, so that the shift paths get hold repair.
export SCAN_ENABLE_FREE    = 1

# ============================================================================
# Libraries and corners
# ============================================================================

# The SRAM views are read where the PDK keeps them.
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(cell).lef)
export ADDITIONAL_GDS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/gds/$(cell).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_typ_1p20V_25C.lib)

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the synthesized area, then tracks, layers and the scan swap.
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/layers.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS   = 1

export FLOOR_UTILIZATION    = 62
export FLOOR_ASPECT         = 1.5
export FLOOR_KEEPOUT        = 300
export FLOOR_MARGIN         = 30.24
export FLOOR_MACRO_GAP      = 40
export FLOOR_REGISTER_GAP   = 220

# Outline fixed at RTL freeze (specification, section 10)
export FLOOR_FROZEN_DIE     = 2257.92 1508.22

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl

# Side of the region beside the core_rst_n pin that holds the core reset
# synchronizer (flow/reset_region.tcl), um
export RESET_SYNC_REGION    = 40
export TAPCELL_TCL          = $(FLOW_DIR)/rows.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_check.tcl
export MACRO_PLACE_HALO     = 10 10

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_hooks.tcl
export SCAN_CHAINS            = 16

# ============================================================================
# Clock tree
# ============================================================================

# IHP's Liberty fanout limit of 8 binds the tree as well. CTS_ARGS replaces
# the flow's own list, so the cluster size is repeated in it, and the router's
# options come from PNR_CTS_OPTIONS.
export CTS_CLUSTER_SIZE       = 8

# A cluster of eight register clock pins is driven within the slew aim by a
# buf_4 or inv_4, and a buf_8 or buf_16 leaf spends two to four times the
# internal power of a buf_2 (specification, section 12.4), so the leaves
# are kept to the smaller cells.
export CTS_LEAF_CELLS         = sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_4
export CTS_ARGS               = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_buffer {$(CTS_LEAF_CELLS)} $(PNR_CTS_OPTIONS)

# The SRAM clock pins are reached this far ahead of the mean register arrival
# (ns), for the read path and the hold time of the SRAM inputs. The 32-bit
# SRAMs take 5.56 ns from clock to read data at the slow corner, more than
# the fast grade's period, while their inputs had 0.44 ns of setup to spare
# at it on L8 (specification, speed grades).
export SRAM_CLOCK_ADVANCE     = 0.8

# The unit clock gates (specification, section 8.6) are moved to the
# centroid of their flops before the tree is built below them
# (flow/cts_gates.tcl), and then the SRAM clock pins are planned.
export CTS_GATE_PATTERN       = *.u_cg_unit.u_cell
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl

# Spare cells for metal-only ECOs (flow/spares.tcl, sourced first by
# flow/pre_cts.tcl): one cluster at each point of a grid of columns by rows
# over the core that keeps SPARE_CLEARANCE um from the macros and the
# keep-out. A cluster holds common gates, the kinds that release 2.1's
# change wanted (nor2b, nand2b, mux2 and more inverters), repair buffers,
# and one scan flop that joins a chain.
export SPARE_GRID      = 11 7
export SPARE_CLEARANCE = 20
export SPARE_CLUSTER   = sg13g2_inv_1 10 sg13g2_a22oi_1 6 sg13g2_nand2_1 5 sg13g2_o21ai_1 4 \
                         sg13g2_nor2_1 4 sg13g2_a21oi_1 3 sg13g2_nand3_1 2 sg13g2_a221oi_1 1 \
                         sg13g2_nand4_1 1 sg13g2_nor3_1 1 sg13g2_xor2_1 1 sg13g2_nor4_1 1 \
                         sg13g2_nor2b_1 6 sg13g2_nand2b_1 2 sg13g2_mux2_1 3 \
                         sg13g2_buf_2 3 sg13g2_sdfrbpq_1 1

# Port budgets follow the tree, so repair waits for the constraints to be
# sourced again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# The same hook then repairs the hold of the shift mode, whose constraints
# the stages do not read otherwise (flow/shift_hold.tcl).
export SHIFT_SDC_FILE         = $(FLOW_ROOT)/constraints/shift.sdc

# Transition bound (ns, slow corner) on the named data nets, the clock
# gates' enables and the SRAM inputs, set after the tree and again after
# global routing (flow/bound_nets.tcl), from the setup tables of the flops
# and clock gates (specification, release 3.0). The repair aims the margin
# (percent) below it, for the change from estimated to extracted wires.
# Every other data net keeps the Liberty limit, the end of its tables.
export DATA_SLEW_LIMIT        = 0.35
export DATA_SLEW_MARGIN       = 25
export LIBRARY_SLEW_LIMIT     = 2.5074
export DATA_SLEW_NETS         = sample_en u_ch0.en_q u_ch1.en_q \
                                u_ch0.u_est.broadcast_* u_ch1.u_est.broadcast_* \
                                u_ch0.u_lms.error_negative* u_ch0.u_lms.error_nonzero* \
                                u_ch1.u_lms.error_negative* u_ch1.u_lms.error_nonzero* \
                                u_ch0.u_filter.y[*] u_ch1.u_filter.y[*]
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.05
export POWER_RECOVERY_SLACK   = 0.1

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/grt_layers.tcl

# Metal2 within this distance (um) of a macro, its placement halo, keeps
# the upper layers' capacity share (flow/grt_layers.tcl).
export ROUTE_MACRO_BAND             = 10
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/grt_bound.tcl

# Routing cells are 7.2 um (15 Metal2 tracks). From the die origin, the
# column and row that straddle the 300 um keep-out edge keep only the
# tracks outside it, and the scan and selector nets that run along the
# edge overflowed there. The grid is moved by 300 mod 7.2 = 4.8 um, so a
# cell boundary lies on the keep-out edge.
#
# The router's -grid_origin turned out to move only the saved guides, not
# its cells (the same cell overflowed with and without it in runs H0 to H4),
# so the rows east of the keep-out now start at the next cell boundary
# (ROUTE_CELL_SIZE, flow/rows.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -grid_origin {4800 4800}
export ROUTE_CELL_SIZE   = 7.2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells placed as fill, after routing, break rule M1.b, so fill uses
# plain fillers only. Decap goes in ahead of detailed routing instead, where
# the router sees it (flow/decap.tcl).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DECAP_TARGET_PF      = 500
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl

export SKIP_REPORT_METRICS = 1

# ============================================================================
# Parasitics
# ============================================================================

# Estimates and the final extraction follow the extraction that sign-off
# times: the kit's rules, the LEF's via resistances and a capacitance factor
# for each corner. The stock scripts read LAYER_PARASITICS_FILE, and
# SET_RC_TCL names the same file for those that read that name.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl
export SET_RC_TCL            = $(FLOW_DIR)/rc.tcl
export RCX_RULES             = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_extraction.tcl

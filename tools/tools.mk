# ============================================================================
# tools.mk : synthesis and layout tool commands for the flow
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT := $(FLOW_ROOT)/tools/synth.tcl

# The script reads its inputs from the environment, so that the make fragment
# can hand over a file list of any length.
define run_synthesis
	SYNTH_TOP=$(FLOW_TOP) \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) \
	CORE_PERIOD_NS=$(FLOW_CORE_PERIOD) \
	SYNTH_OUT_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(FLOW_CORES) \
	SYNTH_TAPS=$(SYNTH_TAPS) \
	SCAN_ENABLE_FREE=1 \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_VIEWS=$(SRAM_VIEWS) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|ERROR" $(SYNTH_DIR)/synth.log || true
endef

# ============================================================================
# Layout
# ============================================================================

# The stock flow runs on the router's own executable, which takes OpenROAD's
# command line and scripts.
PNR_EXE ?= /usr/local/bin/laypnr

# Its tree builder spends skew on timing unless a limit is given, and spaces
# its own buffers: a distance between buffers made the core_clk tree 27
# levels deep. The flow's configuration appends these options to its own
# list of tree options. The slew aim at the slow corner keeps the typical
# clock-pin slew under 150 ps. The builder also turns the latency that the
# flow sets on the SRAM clock pins into skew, where the stock one ignores it.
PNR_CTS_OPTIONS ?= -max_skew 0.15 -max_slew 0.2 -latency_as_skew

# Every step of the router aims at the sign-off timing (set_signoff_aim). The
# sign-off times Liberty tables on an extraction with 5% OCV and no coupling,
# which is the aim's plain mode (PNR_AIM=-plain). Its default mode adds a
# 15% share on late data for designs with clock gates and doubles coupling:
# on L8 its estimates read 0.65 ns worse than the extraction, and on the
# first layout at 5.555 ns (L9a) repair rebuilt 11,000 cells for it. Under
# the aim the router leaves some ports whose driver and delay are given
# without a buffer, which flow/port_buffers.tcl puts back.
PNR_AIM ?= -plain

# The same aim for own timing sessions on the router's estimates
PNR_AIM_TCL := $(FLOW_ROOT)/tools/aim.tcl

# Settings of the router's own, which the floorplan hook sources once and
# the database keeps for every later stage.
PNR_SETTINGS_TCL ?= $(FLOW_ROOT)/tools/pnr_settings.tcl

PNR_VARIABLES = \
	OPENROAD_EXE=$(PNR_EXE) \
	PNR_SETTINGS_TCL=$(PNR_SETTINGS_TCL) \
	PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" \
	PNR_AIM=$(PNR_AIM)

# ============================================================================
# Presence
# ============================================================================

TOOLS_NEEDED := signoff gatesyn laypnr eqcheck poppy openroad sta verilator yosys klayout

.PHONY: tools-present

tools-present:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools present: $(TOOLS_NEEDED)"

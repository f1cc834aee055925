# ============================================================================
# eco.mk : functional ECO stages on the routed layout
# ============================================================================

# make eco applies the patches of eco/ to a copy of the frozen sources,
# synthesizes that copy with the release's synthesis script and settings,
# finds the changed register inputs and their cones (eco/cone.py), and runs
# the ECO stages of eco/ on the routed release database in the stock flow's
# environment (a flow variant of its own), then the flow's final report and
# GDS steps. Each stage saves its database in ECO_RESULTS.

ECO_DIR      := $(FLOW_ROOT)/build/eco

# The base is the routed layout and netlist of these sources, which make
# final writes. They are named apart from ORFS_RESULTS and NETLIST, so that
# the checks of an ECO release can point those at the ECO.
ECO_BASE         := $(ORFS_HOME)/results/ihp-sg13g2/$(FLOW_TOP)/base
ECO_BASE_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/$(FLOW_TOP).v
ECO_HOME     := $(ECO_DIR)/orfs
ECO_VARIANT  := eco
ECO_RESULTS  := $(ECO_HOME)/results/ihp-sg13g2/$(FLOW_TOP)/$(ECO_VARIANT)
ECO_LOGS     := $(ECO_HOME)/logs/ihp-sg13g2/$(FLOW_TOP)/$(ECO_VARIANT)
ECO_REPORTS  := $(ECO_HOME)/reports/ihp-sg13g2/$(FLOW_TOP)/$(ECO_VARIANT)
ECO_PREFIX   := eco1_

# The router's repair sizes all cells together unless told to change only
# those of failing paths.
ECO_REPAIR_ARGS := -few_cells

# Setup margin of the ECO's repair, in ns: on the ECO's worst path the
# router read 0.234 ns of slack where the sign-off timing read -0.004 (the
# development runs of the ECO), so the repair aims higher than the flow's
# 0.05 ns.
ECO_SETUP_MARGIN := 0.35

# Rounds in which the new cells move towards their drivers and loads.
ECO_PLACE_ROUNDS := 40

# The frozen sources that the patches may touch, copied as they are.
ECO_COPIED   := rtl model tb tests/cases tests/units design.json flow constraints doc/specification.rst

# The sign-off command reads a design file's paths from the project's root,
# so the ECO's design file (build/eco/design.json) names the patched copy
# by root-relative paths.
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_RTL_FILES  = $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) $(FLOW_ROOT) 2>/dev/null)

# Without a patch there is no change to make, so the ECO targets stop
# before any stage reads the base.
ECO_GOALS    := eco eco-src eco-synth eco-cone eco-spares eco-metal
ECO_NO_PATCH := no patch in eco/, so the ECO stages have no change to make

ifeq ($(ECO_PATCHES),)
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
$(error $(ECO_NO_PATCH))
endif
endif

.PHONY: eco eco-src eco-synth eco-cone eco-clean

# ----------------------------------------------------------------------------
# Patched sources and their netlist
# ----------------------------------------------------------------------------

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/tb/*.sv $(FLOW_ROOT)/model/*.sv $(FLOW_ROOT)/tests/units/*.sv) \
                        $(FLOW_ROOT)/design.json
	@test -n "$(ECO_PATCHES)" || { echo "eco: $(ECO_NO_PATCH)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(FLOW_ROOT) && cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# The patched copy's design file with the RTL, model and testbench paths
# taken from the project's root.
$(ECO_DESIGN): $(ECO_SRC)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = lambda n: sys.argv[2] + "/" + n; \
	  d["files"] = [p(n) for n in d["files"]]; d["bench"]["files"] = [p(n) for n in d["bench"]["files"]]; \
	  d["model"] = p(d["model"]); json.dump(d, open(sys.argv[3], "w"), indent=2); print()' \
	  $< build/eco/src $@
	@echo "eco: $@ names the patched copy from the project's root"

eco-src: $(ECO_DESIGN)

# The release's synthesis script and settings, on the patched copy.
$(ECO_NETLIST): SYNTH_DIR := $(ECO_SYNTH)
$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_DESIGN) $(FLOW_SDC) $(SYNTH_SCRIPT)
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	$(run_synthesis)

eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# The cone
# ----------------------------------------------------------------------------

ECO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(foreach cell,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(SRAM_VIEWS)/lef/$(cell).lef)
ECO_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_DIR)/patch.tcl: $(FLOW_ROOT)/eco/cone.py $(ECO_NETLIST) $(ECO_BASE_NETLIST) $(ECO_BASE)/6_final.v
	python3 $(FLOW_ROOT)/eco/cone.py --old $(ECO_BASE_NETLIST) --new $(ECO_NETLIST) --layout $(ECO_BASE)/6_final.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIB) \
	  --json $(ECO_DIR)/patch.json --report $(ECO_DIR)/patch.txt --tcl $@.tmp > $(ECO_DIR)/cone.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/cone.log; exit 1; }
	mv $@.tmp $@
	cat $(ECO_DIR)/patch.txt

eco-cone: $(ECO_DIR)/patch.tcl

# ----------------------------------------------------------------------------
# Stages on the routed database
# ----------------------------------------------------------------------------

# One stage: $(1) the script of eco/, $(2) its input database, $(3) its
# output database, in ECO_RESULTS. The router runs it in the stock flow's
# environment, with the release's configuration.
ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(ECO_HOME) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	FLOW_ROOT=$(FLOW_ROOT) \
	SYNTH_NETLIST=$(ECO_NETLIST) \
	NUM_CORES=$(FLOW_CORES) \
	$(PNR_VARIABLES)

define eco_stage
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/$(1) RUN_LOG_NAME_STEM=$(basename $(3)) \
	  ECO_START=$(2) ECO_IN=$(2) ECO_OUT=$(3) ECO_SDC=eco_0_start.sdc \
	  ECO_PATCH_TCL=$(ECO_DIR)/patch.tcl ECO_PREFIX=$(ECO_PREFIX) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
	  ECO_PLACE_ROUNDS=$(ECO_PLACE_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_FIGURES=$(ECO_REPORTS)/$(basename $(3)).txt > /dev/null
	@grep -E "^\[ERROR|^Error" $(ECO_LOGS)/$(basename $(3)).log && exit 1 || true
	@test -f $(ECO_RESULTS)/$(3) || { tail -20 $(ECO_LOGS)/$(basename $(3)).log; echo "eco: $(3) not written"; exit 1; }
	@cat $(ECO_REPORTS)/$(basename $(3)).txt | grep -v "^removed "
endef

$(ECO_RESULTS)/eco_0_start.odb: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc
	rm -rf $(ECO_HOME)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $(ECO_BASE)/6_final.odb $@

$(ECO_RESULTS)/eco_1_patch.odb: $(ECO_RESULTS)/eco_0_start.odb $(ECO_DIR)/patch.tcl $(FLOW_ROOT)/eco/eco_patch.tcl
	$(call eco_stage,eco_patch.tcl,eco_0_start.odb,eco_1_patch.odb)

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_1_patch.odb $(FLOW_ROOT)/eco/eco_place.tcl
	$(call eco_stage,eco_place.tcl,eco_1_patch.odb,eco_2_place.odb)

$(ECO_RESULTS)/eco_3_route.odb: $(ECO_RESULTS)/eco_2_place.odb $(FLOW_ROOT)/eco/eco_route.tcl
	$(call eco_stage,eco_route.tcl,eco_2_place.odb,eco_3_route.odb)

# Setup repair on the extracted ECO, and routing of what it changed.
$(ECO_RESULTS)/eco_4_repair.odb: $(ECO_RESULTS)/eco_3_route.odb $(FLOW_ROOT)/eco/eco_repair.tcl
	$(call eco_stage,eco_repair.tcl,eco_3_route.odb,eco_4_repair.odb)

$(ECO_RESULTS)/eco_5_route.odb: $(ECO_RESULTS)/eco_4_repair.odb $(FLOW_ROOT)/eco/eco_route.tcl
	$(call eco_stage,eco_route.tcl,eco_4_repair.odb,eco_5_route.odb)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_5_route.odb $(FLOW_ROOT)/eco/eco_fill.tcl
	$(call eco_stage,eco_fill.tcl,eco_5_route.odb,6_1_fill.odb)
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/5_route.sdc

# The flow's final report (extraction, final database, DEF and netlist) and
# its GDS merge, on the ECO's fill database.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_ORFS) do-6_final.sdc do-6_report > $(ECO_LOGS)/eco_final.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_final.log; exit 1; }
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/eco_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_gds.log; exit 1; }
	@ls $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef > /dev/null

eco: $(ECO_RESULTS)/6_final.gds

eco-clean:
	rm -rf $(ECO_DIR)

# ----------------------------------------------------------------------------
# Metal-only ECO on the spare cells
# ----------------------------------------------------------------------------

# The same patch and cone, mapped onto the routed layout's free spare cells
# (eco/spare_map.py), then the spares rewired (eco/spare_rewire.tcl) and
# the changed nets routed (eco/eco_route.tcl with no diode repair). No cell
# is added, removed, moved or resized, and fill and decap stay. The stages
# run in a flow variant and home of their own, beside the stages above.

METAL_HOME    := $(ECO_DIR)/metal
METAL_VARIANT := metal
METAL_RESULTS := $(METAL_HOME)/results/ihp-sg13g2/$(FLOW_TOP)/$(METAL_VARIANT)
METAL_LOGS    := $(METAL_HOME)/logs/ihp-sg13g2/$(FLOW_TOP)/$(METAL_VARIANT)
METAL_REPORTS := $(METAL_HOME)/reports/ihp-sg13g2/$(FLOW_TOP)/$(METAL_VARIANT)
METAL_SPARES  := $(ECO_DIR)/spares

# A spare is taken up to this distance (um) from its gate's drivers and
# loads: the grid's pitch and a half, so that three or four clusters serve
# each gate.
METAL_REACH := 350

.PHONY: eco-spares eco-metal

# The cone for spares keeps each changed input's old logic where one gate
# and a new select can correct it (cone.py --rectify).
$(METAL_SPARES)/patch.tcl: $(FLOW_ROOT)/eco/cone.py $(ECO_NETLIST) $(ECO_BASE_NETLIST) $(ECO_BASE)/6_final.v
	mkdir -p $(METAL_SPARES)
	python3 $(FLOW_ROOT)/eco/cone.py --rectify --old $(ECO_BASE_NETLIST) --new $(ECO_NETLIST) --layout $(ECO_BASE)/6_final.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIB) \
	  --json $(METAL_SPARES)/patch.json --report $(METAL_SPARES)/patch.txt --tcl $@.tmp > $(METAL_SPARES)/cone.log 2>&1 \
	  || { tail -5 $(METAL_SPARES)/cone.log; exit 1; }
	mv $@.tmp $@
	cat $(METAL_SPARES)/patch.txt

$(METAL_SPARES)/spares.tcl: $(FLOW_ROOT)/eco/spare_map.py $(FLOW_ROOT)/eco/cone.py $(METAL_SPARES)/patch.tcl $(ECO_BASE)/6_final.def
	mkdir -p $(METAL_SPARES)
	python3 $(FLOW_ROOT)/eco/spare_map.py --patch $(METAL_SPARES)/patch.json --layout $(ECO_BASE)/6_final.v \
	  --def $(ECO_BASE)/6_final.def --lef $(ECO_LEFS) --liberty $(ECO_LIB) --reach $(METAL_REACH) \
	  --work $(METAL_SPARES) --json $(METAL_SPARES)/spares.json --report $(METAL_SPARES)/spares.txt \
	  --tcl $@.tmp > $(METAL_SPARES)/spare_map.log 2>&1 || { tail -5 $(METAL_SPARES)/spare_map.log; exit 1; }
	mv $@.tmp $@
	cat $(METAL_SPARES)/spare_map.log

eco-spares: $(METAL_SPARES)/spares.tcl

METAL_ORFS = $(MAKE) --no-print-directory -C $(ECO_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(METAL_HOME) \
	FLOW_VARIANT=$(METAL_VARIANT) \
	FLOW_ROOT=$(FLOW_ROOT) \
	SYNTH_NETLIST=$(ECO_NETLIST) \
	NUM_CORES=$(FLOW_CORES) \
	$(PNR_VARIABLES)

define metal_stage
	$(METAL_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/$(1) RUN_LOG_NAME_STEM=$(basename $(3)) \
	  ECO_START=$(2) ECO_IN=$(2) ECO_OUT=$(3) ECO_SDC=metal_0_start.sdc ECO_METAL_ONLY=1 \
	  ECO_SPARES_TCL=$(METAL_SPARES)/spares.tcl ECO_FIGURES=$(METAL_REPORTS)/$(basename $(3)).txt > /dev/null
	@grep -E "^\[ERROR|^Error" $(METAL_LOGS)/$(basename $(3)).log && exit 1 || true
	@test -f $(METAL_RESULTS)/$(3) || { tail -20 $(METAL_LOGS)/$(basename $(3)).log; echo "eco: $(3) not written"; exit 1; }
	@cat $(METAL_REPORTS)/$(basename $(3)).txt
endef

$(METAL_RESULTS)/metal_0_start.odb: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc
	rm -rf $(METAL_HOME)
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	cp $(ECO_BASE)/6_final.sdc $(METAL_RESULTS)/metal_0_start.sdc
	cp $(ECO_BASE)/6_final.odb $@

$(METAL_RESULTS)/metal_1_rewire.odb: $(METAL_RESULTS)/metal_0_start.odb $(METAL_SPARES)/spares.tcl $(FLOW_ROOT)/eco/spare_rewire.tcl
	$(call metal_stage,spare_rewire.tcl,metal_0_start.odb,metal_1_rewire.odb)

$(METAL_RESULTS)/metal_2_route.odb: $(METAL_RESULTS)/metal_1_rewire.odb $(FLOW_ROOT)/eco/eco_route.tcl
	$(call metal_stage,eco_route.tcl,metal_1_rewire.odb,metal_2_route.odb)

# Fill and decap are those of the release: the routed database goes to the
# flow's final report as it is.
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/metal_2_route.odb
	cp $< $@
	cp $(METAL_RESULTS)/metal_0_start.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_RESULTS)/metal_0_start.sdc $(METAL_RESULTS)/5_route.sdc

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_RESULTS)/6_1_merged.gds
	$(METAL_ORFS) do-6_final.sdc do-6_report > $(METAL_LOGS)/metal_final.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/metal_final.log; exit 1; }
	$(METAL_ORFS) do-gds > $(METAL_LOGS)/metal_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/metal_gds.log; exit 1; }
	@ls $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v $(METAL_RESULTS)/6_final.spef > /dev/null

eco-metal: $(METAL_RESULTS)/6_final.gds

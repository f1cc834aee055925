# ============================================================================
# checks.mk : own checks of current density, enable nets and clock tree
# ============================================================================

OWN_DIR      ?= $(FLOW_ROOT)/build/own
SIGNOFF_RUN  ?= $(FLOW_ROOT)/build/signoff/lufira_gcr
OWN_THREADS  ?= 2
OWN_STA      ?= sta
OWN_OPENROAD ?= openroad

# ============================================================================
# Inputs
# ============================================================================

EM_DEF       ?= $(ORFS_RESULTS)/6_final.def
EM_TECH_LEF  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_CELL_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
                $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

NETS_NETLIST         ?= $(ORFS_RESULTS)/6_final.v
NETS_SDC             ?= $(FLOW_ROOT)/constraints/func.sdc
NETS_FAULT           ?= $(FLOW_ROOT)/tests/own/enable_nets_fault.sdc
NETS_CORNERS         ?= slow fast
NETS_GATE_FAULT      ?= $(FLOW_ROOT)/tests/own/enable_gates_fault.sdc
NETS_GATE_SLEW_LIMIT ?= $(shell sed -n 's/^export DATA_SLEW_LIMIT *= *//p' $(FLOW_ROOT)/flow/config.mk)

EM_CHECK = python3 $(FLOW_ROOT)/scripts/em_check.py --def $(EM_DEF) --tech-lef $(EM_TECH_LEF) \
	$(foreach lef,$(EM_CELL_LEFS),--cell-lef $(lef))

# One corner per timer session. The sign-off run's parasitics of the corner
# are used where it has them and they are newer than the netlist, else the
# router's own SPEF, and the report says which. A run older than the netlist
# judged an earlier layout. $(1) is the corner, $(2) the SDC files, $(3) the
# report.
define run_enable_nets
	case $(1) in slow) scene=slow_1p08V_125C ;; fast) scene=fast_1p32V_m40C ;; *) echo "unknown corner $(1)"; exit 1 ;; esac; \
	spef=$(SIGNOFF_RUN)/parasitics/$$scene.spef; \
	test $$spef -nt $(NETS_NETLIST) || spef=$(ORFS_RESULTS)/6_final.spef; \
	rm -f $(3); \
	NETS_NETLIST=$(NETS_NETLIST) NETS_SPEF=$$spef NETS_SDC="$(2)" NETS_CORNER=$(1) NETS_REPORT=$(3) \
	  NETS_GATE_SLEW_LIMIT="$(NETS_GATE_SLEW_LIMIT)" FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(OWN_STA) -no_init -no_splash -threads $(OWN_THREADS) -exit $(FLOW_ROOT)/scripts/enable_nets.tcl \
	  > $(3:.rpt=.log) 2>&1; \
	status=$$?; \
	test -f $(3) || { echo "enable nets at $(1): no report, timer exit $$status"; tail -5 $(3:.rpt=.log); }
endef

.PHONY: em-check em-check-fault em-currents enable-nets enable-nets-fault enable-gates-fault enable-nets-slew-fault own-checks

# ============================================================================
# Electromigration
# ============================================================================

em-check:
	mkdir -p $(OWN_DIR)
	$(EM_CHECK) $(SIGNOFF_RUN) > $(OWN_DIR)/em_check.rpt 2>&1; \
	  status=$$?; grep -E "^(EM |FAIL|note)" $(OWN_DIR)/em_check.rpt; exit $$status

# The heaviest Metal1 wire row of the run, a hundred times over, must fail.
em-check-fault:
	mkdir -p $(OWN_DIR)
	rm -rf $(OWN_DIR)/em_fault
	python3 $(FLOW_ROOT)/tests/own/em_fault.py $(SIGNOFF_RUN) $(OWN_DIR)/em_fault > $(OWN_DIR)/em_fault.item
	$(EM_CHECK) $(OWN_DIR)/em_fault > $(OWN_DIR)/em_fault.rpt 2>&1; \
	  status=$$?; item="$$(cat $(OWN_DIR)/em_fault.item)"; \
	  if [ $$status -eq 1 ] && grep -qF "FAIL    $$item:" $(OWN_DIR)/em_fault.rpt; then \
	    echo "caught  em fault: $$(grep -F "FAIL    $$item:" $(OWN_DIR)/em_fault.rpt)"; \
	  else \
	    echo "MISSED  em fault on $$item (exit $$status)"; exit 1; \
	  fi

# Currents from a flat-activity grid analysis, laid out like a sign-off run
# (make em-check SIGNOFF_RUN=$(OWN_DIR)/grid), for when no run has ir/.
em-currents:
	mkdir -p $(OWN_DIR)/grid
	GRID_DEF=$(EM_DEF) GRID_SDC=$(ORFS_RESULTS)/6_final.sdc GRID_OUT=$(OWN_DIR)/grid/ir \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(OWN_OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit $(FLOW_ROOT)/tests/own/grid_currents.tcl \
	  > $(OWN_DIR)/grid/grid_currents.log 2>&1 || { tail -5 $(OWN_DIR)/grid/grid_currents.log; exit 1; }
	ls $(OWN_DIR)/grid/ir/VDD.current.csv $(OWN_DIR)/grid/ir/VSS.current.csv

# ============================================================================
# Enable and broadcast nets
# ============================================================================

enable-nets:
	mkdir -p $(OWN_DIR)
	for corner in $(NETS_CORNERS); do \
	  $(call run_enable_nets,$$corner,$(NETS_SDC),$(OWN_DIR)/enable_nets_$$corner.rpt); \
	done
	status=0; table=$(OWN_DIR)/enable_gates.txt; rm -f $$table; \
	for corner in $(NETS_CORNERS); do \
	  report=$(OWN_DIR)/enable_nets_$$corner.rpt; \
	  grep -E "^(corner|parasitics|  FAIL|ENABLE)" $$report || echo "enable nets at $$corner: no report"; \
	  grep -qx "ENABLE NETS PASS" $$report || status=1; \
	  test -f $$table || grep -s -m 1 "^UNIT gate " $$report | cut -c 6- > $$table; \
	  grep -s "^UNIT u_" $$report | cut -c 6- >> $$table; \
	done; cat $$table; exit $$status

# A multicycle path through the en_q tree of channel 1 must be reported.
enable-nets-fault:
	mkdir -p $(OWN_DIR)
	$(call run_enable_nets,slow,$(NETS_SDC) $(NETS_FAULT),$(OWN_DIR)/enable_nets_fault_slow.rpt)
	if grep -q "^  FAIL en_q_ch1: covered by set_multicycle_path" $(OWN_DIR)/enable_nets_fault_slow.rpt \
	  && grep -q "^ENABLE NETS FAIL" $(OWN_DIR)/enable_nets_fault_slow.rpt; then \
	  echo "caught  enable nets fault: $$(grep "^  FAIL en_q_ch1" $(OWN_DIR)/enable_nets_fault_slow.rpt)"; \
	else \
	  echo "MISSED  enable nets fault"; exit 1; \
	fi

# A 0.1 ns max delay to the enable of the gate of u_ch0.u_place must fail
# that gate's setup alone.
enable-gates-fault:
	mkdir -p $(OWN_DIR)
	$(call run_enable_nets,slow,$(NETS_SDC) $(NETS_GATE_FAULT),$(OWN_DIR)/enable_gates_fault_slow.rpt); \
	report=$(OWN_DIR)/enable_gates_fault_slow.rpt; \
	if [ $$status -eq 1 ] && grep -q "^  FAIL gate u_ch0.u_place: negative setup slack" $$report \
	  && [ $$(grep -c "^  FAIL gate " $$report) -eq 1 ]; then \
	  echo "caught  enable gates fault: $$(grep "^UNIT u_ch0.u_place " $$report | cut -c 6-)"; \
	else \
	  echo "MISSED  enable gates fault (exit $$status)"; exit 1; \
	fi

# With the bound lowered to 0.2 ns, the groups that stand between 0.2 and
# 0.35 ns must fail on their transition.
enable-nets-slew-fault: NETS_GATE_SLEW_LIMIT = 0.2
enable-nets-slew-fault:
	mkdir -p $(OWN_DIR)
	$(call run_enable_nets,slow,$(NETS_SDC),$(OWN_DIR)/enable_nets_slew_fault_slow.rpt); \
	report=$(OWN_DIR)/enable_nets_slew_fault_slow.rpt; \
	if [ $$status -eq 1 ] && grep -q "^  FAIL [a-z_01]*: transition [0-9.]* ns over 0.2 ns" $$report; then \
	  echo "caught  enable nets slew fault: $$(grep -c "^  FAIL [a-z_01]*: transition" $$report) groups over 0.2 ns, such as$$(grep -m1 "^  FAIL [a-z_01]*: transition" $$report | cut -c 7-)"; \
	else \
	  echo "MISSED  enable nets slew fault (exit $$status)"; exit 1; \
	fi

own-checks: em-check enable-nets clock-tree em-check-fault enable-nets-fault enable-gates-fault enable-nets-slew-fault \
            clock-tree-fault

# ============================================================================
# Clock tree
# ============================================================================

TREE_NETLIST ?= $(ORFS_RESULTS)/6_final.v
TREE_CORNERS ?= slow fast
TREE_MODES   ?= func shift
TREE_FAULT   ?= $(FLOW_ROOT)/tests/own/clock_tree_fault.sdc
TREE_ADVANCE ?= $(shell sed -n 's/^export SRAM_CLOCK_ADVANCE *= *//p' $(FLOW_ROOT)/flow/config.mk)

.PHONY: clock-tree clock-tree-fault

# One corner and mode per timer session, with the parasitics chosen as for
# the enable nets. $(1) is the corner, $(2) the mode, $(3) the SDC files,
# $(4) the report.
define run_clock_tree
	case $(1) in slow) scene=slow_1p08V_125C ;; fast) scene=fast_1p32V_m40C ;; *) echo "unknown corner $(1)"; exit 1 ;; esac; \
	spef=$(SIGNOFF_RUN)/parasitics/$$scene.spef; \
	test $$spef -nt $(TREE_NETLIST) || spef=$(ORFS_RESULTS)/6_final.spef; \
	rm -f $(4); \
	TREE_NETLIST=$(TREE_NETLIST) TREE_SPEF=$$spef TREE_SDC="$(3)" TREE_CORNER=$(1) TREE_MODE=$(2) \
	  TREE_ADVANCE=$(TREE_ADVANCE) TREE_REPORT=$(4) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(OWN_STA) -no_init -no_splash -threads $(OWN_THREADS) -exit $(FLOW_ROOT)/scripts/clock_tree.tcl \
	  > $(4:.rpt=.log) 2>&1; \
	status=$$?; \
	test -f $(4) || { echo "clock tree at $(1) $(2): no report, timer exit $$status"; tail -5 $(4:.rpt=.log); }
endef

# The table collects the figure rows of every report.
clock-tree:
	mkdir -p $(OWN_DIR)
	for corner in $(TREE_CORNERS); do for mode in $(TREE_MODES); do \
	  $(call run_clock_tree,$$corner,$$mode,$(FLOW_ROOT)/constraints/$$mode.sdc,$(OWN_DIR)/clock_tree_$${corner}_$$mode.rpt); \
	done; done
	status=0; table=$(OWN_DIR)/clock_tree.txt; rm -f $$table; \
	for corner in $(TREE_CORNERS); do for mode in $(TREE_MODES); do \
	  report=$(OWN_DIR)/clock_tree_$${corner}_$$mode.rpt; \
	  if [ ! -f $$report ]; then echo "clock tree at $$corner $$mode: no report"; status=1; continue; fi; \
	  test -f $$table || grep -m 1 "^    clock " $$report | cut -c 5- > $$table; \
	  grep "^ROW " $$report | cut -c 5- >> $$table; \
	  grep -m 20 "^  FAIL" $$report; \
	  echo "$$corner $$mode: $$(grep "^CLOCK TREE" $$report || echo "no verdict")"; \
	  grep -qx "CLOCK TREE PASS" $$report || status=1; \
	done; done; \
	test -f $$table && cat $$table; exit $$status

# A clock-path limit of 0.20 ns on core_clk, below the routed tree's worst
# slew, must fail on core_clk pins alone.
clock-tree-fault:
	mkdir -p $(OWN_DIR)
	$(call run_clock_tree,slow,func,$(FLOW_ROOT)/constraints/func.sdc $(TREE_FAULT),$(OWN_DIR)/clock_tree_fault_slow_func.rpt); \
	report=$(OWN_DIR)/clock_tree_fault_slow_func.rpt; \
	if [ $$status -eq 1 ] && grep -q "^  FAIL core_clk slew " $$report && grep -q "^CLOCK TREE FAIL" $$report \
	  && ! grep -q "^  FAIL reg_clk" $$report; then \
	  echo "caught  clock tree fault: $$(grep -c "^  FAIL core_clk slew " $$report) core_clk pins over, $$(grep -m 1 "worst slew" $$report | sed 's/^ *//')"; \
	else \
	  echo "MISSED  clock tree fault (exit $$status)"; exit 1; \
	fi

# ============================================================================
# Slew distribution
# ============================================================================

# Data and clock pins over each of a few bounds at the slow corner, from the
# sign-off run's extraction, for the release record.
SLEW_BOUNDS ?= 0.35 0.6 1.0 1.5 2.5

.PHONY: slew-histogram

slew-histogram:
	mkdir -p $(OWN_DIR)
	SLEW_NETLIST=$(NETS_NETLIST) SLEW_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef SLEW_CORNER=slow \
	  SLEW_BOUNDS="$(SLEW_BOUNDS)" FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(OWN_STA) -no_init -no_splash -threads $(OWN_THREADS) -exit $(FLOW_ROOT)/scripts/slew_histogram.tcl \
	  > $(OWN_DIR)/slew_histogram.txt 2>&1; status=$$?; \
	  grep -E "^(corner|SLEW)" $(OWN_DIR)/slew_histogram.txt; \
	  test $$status -eq 0 && [ $$(grep -c "^SLEW" $(OWN_DIR)/slew_histogram.txt) -eq $(words $(SLEW_BOUNDS)) ]

# ============================================================================
# Shift-mode hold of the register port crossings
# ============================================================================

# The worst hold slack of the crossings in each direction at the fast
# corner, in the shift constraints, on the sign-off extraction. The fault
# adds 1 ns of hold uncertainty between the clocks, which must fail.
CROSS_SDC   := $(FLOW_ROOT)/constraints/shift.sdc
CROSS_FAULT := $(FLOW_ROOT)/tests/own/shift_crossings_fault.sdc

.PHONY: shift-crossings shift-crossings-fault

# $(1) constraint files, $(2) report
define run_shift_crossings
	spef=$(SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef; \
	test -f $$spef || { echo "shift-crossings: no sign-off extraction $$spef"; exit 1; }; \
	rm -f $(2); \
	CROSS_NETLIST=$(NETS_NETLIST) CROSS_SPEF=$$spef CROSS_SDC="$(1)" CROSS_REPORT=$(2) \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(OWN_STA) -no_init -no_splash -threads $(OWN_THREADS) -exit $(FLOW_ROOT)/scripts/shift_crossings.tcl \
	  > $(2:.rpt=.log) 2>&1; \
	test -f $(2) || { echo "shift-crossings: no report"; tail -5 $(2:.rpt=.log); exit 1; }
endef

shift-crossings:
	mkdir -p $(OWN_DIR)
	$(call run_shift_crossings,$(CROSS_SDC),$(OWN_DIR)/shift_crossings.rpt)
	cat $(OWN_DIR)/shift_crossings.rpt
	grep -qx "SHIFT CROSSINGS PASS" $(OWN_DIR)/shift_crossings.rpt

shift-crossings-fault:
	mkdir -p $(OWN_DIR)
	$(call run_shift_crossings,$(CROSS_SDC) $(CROSS_FAULT),$(OWN_DIR)/shift_crossings_fault.rpt)
	@if grep -qx "SHIFT CROSSINGS FAIL" $(OWN_DIR)/shift_crossings_fault.rpt; then \
	  echo "caught  shift-crossings-fault: $$(grep -m1 'failing' $(OWN_DIR)/shift_crossings_fault.rpt)"; \
	else cat $(OWN_DIR)/shift_crossings_fault.rpt; echo "MISSED  shift-crossings-fault"; exit 1; fi

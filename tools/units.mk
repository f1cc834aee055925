# ============================================================================
# units.mk : unit testbenches and the counter-clear run in the simulator
# ============================================================================

# The register file's event counters to saturation and their clears
# (tests/units), and the same bench on a copy with bit 8 of EST_DONE stuck
# at 0, which is the mutant that the block's runs leave alive and must fail
# here.

UNITS_DIR   ?= $(FLOW_ROOT)/build/units
UNITS_TESTS ?= $(FLOW_ROOT)/tests/units
UNITS_RTL   ?= $(FLOW_ROOT)/rtl
UNITS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: reg-file-counters reg-file-counters-fault

# $(1) folder, $(2) register file source
define units_counters_run
	mkdir -p $(1)
	printf '%s\n' $(UNITS_RTL)/gcr_clock_gate.sv $(2) $(UNITS_TESTS)/reg_file_counters_tb.sv \
	  -v $(UNITS_CELLS)/sg13g2_stdcell.v -v $(UNITS_CELLS)/sg13g2_udp.v +define+FUNCTIONAL > $(1)/files.f
	$(SIM_EXE) sim -f $(1)/files.f --top reg_file_counters_tb --seed 1 > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
endef

reg-file-counters:
	$(call units_counters_run,$(UNITS_DIR)/counters,$(UNITS_RTL)/gcr_reg_file.sv)
	@grep -x "COUNTERS PASS.*" $(UNITS_DIR)/counters/sim.log || { tail -5 $(UNITS_DIR)/counters/sim.log; exit 1; }

reg-file-counters-fault:
	mkdir -p $(UNITS_DIR)/counters_fault
	sed 's/est_done_count\[c\] <= est_done_count\[c\] + 16.d1;/est_done_count[c] <= (est_done_count[c] + 16'"'"'d1) \& 16'"'"'hFEFF;/' \
	  $(UNITS_RTL)/gcr_reg_file.sv > $(UNITS_DIR)/counters_fault/gcr_reg_file.sv
	@! cmp -s $(UNITS_RTL)/gcr_reg_file.sv $(UNITS_DIR)/counters_fault/gcr_reg_file.sv \
	  || { echo "reg-file-counters-fault: the mutant could not be applied"; exit 1; }
	$(call units_counters_run,$(UNITS_DIR)/counters_fault,$(UNITS_DIR)/counters_fault/gcr_reg_file.sv)
	@grep -q "^COUNTERS FAIL" $(UNITS_DIR)/counters_fault/sim.log \
	  || { tail -5 $(UNITS_DIR)/counters_fault/sim.log; echo "reg-file-counters-fault: MISSED"; exit 1; }
	@echo "reg-file-counters-fault: caught EST_DONE bit 8 stuck at 0: $$(grep -m1 '^counter' $(UNITS_DIR)/counters_fault/sim.log)"

# ============================================================================
# Counter clear
# ============================================================================

# The bench's counter-clear run on the RTL and on the routed netlist. A
# write to ECC_CORR or ECC_UNCORR clears that counter, and CONFIG reads map
# revision 2.
CLEAR_DIR     ?= $(UNITS_DIR)/counter_clear
CLEAR_NETLIST ?= $(ORFS_RESULTS)/6_final.v
CLEAR_BENCH   := $(FLOW_ROOT)/model/gcr_model.sv $(FLOW_ROOT)/tb/gcr_tb_pkg.sv $(FLOW_ROOT)/tb/lufira_gcr_tb.sv
CLEAR_ARGS    := +test=counter_clear +seed=14 +period_ns=6.25
CLEAR_MISS    ?= BENCH FAIL

.PHONY: counter-clear counter-clear-rtl counter-clear-netlist counter-clear-fault

# $(1) run folder, $(2) design files
define clear_run
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(2) $(CLEAR_BENCH) $(foreach model,$(GATE_MODELS),-v $(model)) +define+FUNCTIONAL -I $(1) > $(1)/files.f
	cd $(1) && { $(SIM_EXE) sim -f files.f --top lufira_gcr_tb -nospecify --threads $(SIM_THREADS) \
	  --seed 1 $(CLEAR_ARGS) > sim.log 2>&1; echo $$? > sim.status; }
endef

counter-clear: counter-clear-rtl counter-clear-netlist

# The counter-clear run at the fast grade's period. The bench waits for a
# reg_clk edge between 0.40 and 0.56 of the core period and gives up after
# 64 edges, which at 5.555 ns is too few from most phases (a listed miss of
# the fast grade's sign-off run), so this run takes a copy of the bench
# whose only change is a wait of 512 edges (a reg_clk edge drifts 0.0018
# of a core period in three edges, so it can take about 290 to reach the
# window).
CLEAR_FAST_PERIOD ?= 5.555
CLEAR_FAST_DIR     = $(CLEAR_DIR)/fast
CLEAR_FAST_TB      = $(CLEAR_FAST_DIR)/bench/lufira_gcr_tb.sv
CLEAR_FAST_BENCH   = $(FLOW_ROOT)/model/gcr_model.sv $(FLOW_ROOT)/tb/gcr_tb_pkg.sv $(CLEAR_FAST_TB)
CLEAR_FAST_ARGS    = +test=counter_clear +seed=14 +period_ns=$(CLEAR_FAST_PERIOD)

# $(1) run folder, $(2) design files, $(3) bench files, $(4) arguments
define clear_run_with
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(2) $(3) $(foreach model,$(GATE_MODELS),-v $(model)) +define+FUNCTIONAL -I $(1) > $(1)/files.f
	cd $(1) && { $(SIM_EXE) sim -f files.f --top lufira_gcr_tb -nospecify --threads $(SIM_THREADS) \
	  --seed 1 $(4) > sim.log 2>&1; echo $$? > sim.status; }
endef

.PHONY: counter-clear-fast counter-clear-fast-fault

$(CLEAR_FAST_TB): $(FLOW_ROOT)/tb/lufira_gcr_tb.sv
	mkdir -p $(dir $@)
	sed 's/^      if (guard > 64)$$/      if (guard > 512)/' $< > $@
	@test "$$(diff $< $@ | grep -c '^[<>]')" = 2 && grep -q '^      if (guard > 512)$$' $@ \
	  || { rm -f $@; echo "counter-clear-fast: the bench copy could not be made"; exit 1; }

counter-clear-fast: $(CLEAR_FAST_TB)
	@test -n "$(RTL_FILES)" || { echo "counter-clear-fast: no RTL files from $(DESIGN_JSON)"; exit 1; }
	@test -f $(CLEAR_NETLIST) || { echo "counter-clear-fast: no routed netlist $(CLEAR_NETLIST) (run make final)"; exit 1; }
	$(call clear_run_with,$(CLEAR_FAST_DIR)/rtl,$(RTL_FILES),$(CLEAR_FAST_BENCH),$(CLEAR_FAST_ARGS))
	$(call gate_expect_pass,$(CLEAR_FAST_DIR)/rtl,BENCH PASS)
	@echo "counter-clear-fast: PASS on the RTL at $(CLEAR_FAST_PERIOD) ns"
	$(call clear_run_with,$(CLEAR_FAST_DIR)/netlist,$(CLEAR_NETLIST),$(CLEAR_FAST_BENCH),$(CLEAR_FAST_ARGS))
	$(call gate_expect_pass,$(CLEAR_FAST_DIR)/netlist,BENCH PASS)
	@echo "counter-clear-fast: PASS on the routed netlist at $(CLEAR_FAST_PERIOD) ns"

# The status run on the routed netlist at both grades' periods (sign-off
# runs it on the RTL alone, as an extra bench run).
STATUS_NETLIST_PERIODS ?= 6.25 $(CLEAR_FAST_PERIOD)

.PHONY: status-netlist

# $(1) period
define status_netlist_rule
status-netlist-$(1):
	@test -f $$(CLEAR_NETLIST) || { echo "status-netlist: no routed netlist $$(CLEAR_NETLIST) (run make final)"; exit 1; }
	$$(call clear_run_with,$$(UNITS_DIR)/status_netlist/$(1),$$(CLEAR_NETLIST),$$(CLEAR_BENCH),+test=status +seed=13 +period_ns=$(1))
	$$(call gate_expect_pass,$$(UNITS_DIR)/status_netlist/$(1),BENCH PASS)
	@echo "status-netlist: PASS on the routed netlist at $(1) ns"
endef
$(foreach period,$(STATUS_NETLIST_PERIODS),$(eval $(call status_netlist_rule,$(period))))

status-netlist: $(foreach period,$(STATUS_NETLIST_PERIODS),status-netlist-$(period))

# The bench as locked must still stop at the fast period (the listed miss),
# and the copy must fail on a register file with its clear strobes tied low.
counter-clear-fast-fault: $(CLEAR_FAST_TB)
	$(call clear_run_with,$(CLEAR_FAST_DIR)/locked,$(RTL_FILES),$(CLEAR_BENCH),$(CLEAR_FAST_ARGS))
	$(call gate_expect_fail,$(CLEAR_FAST_DIR)/locked,no register clock edge in the phase window)
	$(call clear_copy,$(CLEAR_FAST_DIR)/no_strobes_rtl,$(CLEAR_STROBES),4,-e $(CLEAR_TIED),2)
	$(call clear_run_with,$(CLEAR_FAST_DIR)/no_strobes,$(patsubst %/gcr_reg_file.sv,$(CLEAR_FAST_DIR)/no_strobes_rtl/gcr_reg_file.sv,$(RTL_FILES)),$(CLEAR_FAST_BENCH),$(CLEAR_FAST_ARGS))
	$(call gate_expect_fail,$(CLEAR_FAST_DIR)/no_strobes,$(CLEAR_STROBES_MISS))

counter-clear-rtl:
	@test -n "$(RTL_FILES)" || { echo "counter-clear: no RTL files from $(DESIGN_JSON)"; exit 1; }
	$(call clear_run,$(CLEAR_DIR)/rtl,$(RTL_FILES))
	$(call gate_expect_pass,$(CLEAR_DIR)/rtl,BENCH PASS)
	@echo "counter-clear: PASS on the RTL"

counter-clear-netlist:
	@test -f $(CLEAR_NETLIST) || { echo "counter-clear: no routed netlist $(CLEAR_NETLIST) (run make final)"; exit 1; }
	$(call clear_run,$(CLEAR_DIR)/netlist,$(CLEAR_NETLIST))
	$(call gate_expect_pass,$(CLEAR_DIR)/netlist,BENCH PASS)
	@echo "counter-clear: PASS on the routed netlist"

# Two copies of the register file must fail the run: release 2.0's, with
# both clear strobes tied to 0 and CONFIG back to map revision 1 (0x0100),
# and one with the strobes tied alone, which must fail on a counter read
# after a clear rather than on CONFIG. Each diff must be those lines alone,
# since a missed substitution would run the design unchanged.
CLEAR_REG_FILE  = $(filter %/gcr_reg_file.sv,$(RTL_FILES))
CLEAR_STROBES  := -e "s/^    assign ecc_corr_clear   = channel_write & (offset == OFS_ECC_CORR);$$/    assign ecc_corr_clear   = 1'b0;/" \
                  -e "s/^    assign ecc_uncorr_clear = channel_write & (offset == OFS_ECC_UNCORR);$$/    assign ecc_uncorr_clear = 1'b0;/"
CLEAR_REVISION := -e "s/^  localparam logic \[15:0\] CONFIG_VALUE = 16'h0200 + 16'(TAPS);$$/  localparam logic [15:0] CONFIG_VALUE = 16'h0100 + 16'(TAPS);/"
CLEAR_TIED      = "^    assign ecc_\(un\)\?corr_clear *= 1'b0;$$"
CLEAR_STROBES_MISS ?= ECC_\(UN\)\?CORR after a clear

# $(1) folder of the copy, $(2) sed expressions, $(3) changed lines in the
# diff, $(4) grep patterns of the new lines, $(5) their count
define clear_copy
	rm -rf $(1); mkdir -p $(1)
	sed $(2) $(CLEAR_REG_FILE) > $(1)/gcr_reg_file.sv
	@test "$$(diff $(CLEAR_REG_FILE) $(1)/gcr_reg_file.sv | grep -c '^[<>]')" = $(3) \
	  && test "$$(grep -c $(4) $(1)/gcr_reg_file.sv)" = $(5) \
	  || { diff $(CLEAR_REG_FILE) $(1)/gcr_reg_file.sv; echo "counter-clear-fault: the copy in $(1) could not be made"; exit 1; }
endef

counter-clear-fault:
	@test -n "$(CLEAR_REG_FILE)" || { echo "counter-clear-fault: no gcr_reg_file.sv among the RTL files of $(DESIGN_JSON)"; exit 1; }
	$(call clear_copy,$(CLEAR_DIR)/release_2_0_rtl,$(CLEAR_STROBES) $(CLEAR_REVISION),6,-e $(CLEAR_TIED) -e "CONFIG_VALUE = 16'h0100 + ",3)
	$(call clear_run,$(CLEAR_DIR)/release_2_0,$(patsubst %/gcr_reg_file.sv,$(CLEAR_DIR)/release_2_0_rtl/gcr_reg_file.sv,$(RTL_FILES)))
	$(call gate_expect_fail,$(CLEAR_DIR)/release_2_0,$(CLEAR_MISS))
	$(call clear_copy,$(CLEAR_DIR)/no_strobes_rtl,$(CLEAR_STROBES),4,-e $(CLEAR_TIED),2)
	$(call clear_run,$(CLEAR_DIR)/no_strobes,$(patsubst %/gcr_reg_file.sv,$(CLEAR_DIR)/no_strobes_rtl/gcr_reg_file.sv,$(RTL_FILES)))
	$(call gate_expect_fail,$(CLEAR_DIR)/no_strobes,$(CLEAR_STROBES_MISS))

# ============================================================================
# corrected.mk : testbench runs of the corrected rules
# ============================================================================

# Each run checks one corrected rule at the ports. It must pass on the RTL
# and on the routed netlist. Release 4.2's runs must fail on release 4.0's
# RTL, which breaks their rules, and the peak runs of release 4.3 must fail
# on release 4.2's RTL, where release 4.2's own runs pass. The two release
# targets show that each run can fail.
CORRECTED_DIR     ?= $(FLOW_ROOT)/build/corrected
CORRECTED_NETLIST ?= $(ORFS_RESULTS)/6_final.v
CORRECTED_BENCH   := $(FLOW_ROOT)/model/gcr_model.sv $(FLOW_ROOT)/tb/gcr_tb_pkg.sv $(FLOW_ROOT)/tb/lufira_gcr_tb.sv
CORRECTED_OLD     ?= ffeab07

# name, then plusargs with ',' for a space; runs that need another TAPS are
# listed apart, since the routed netlist has the delivered TAPS alone. The
# peak runs check the peak analysis of the specification, section 5.4, on
# six fields of the picture of section 6.2.
PEAK_RUNS := \
  sel_dark_1:+test=sel_dark,+case=1,+seed=24 \
  sel_dark_2:+test=sel_dark,+case=2,+seed=24 \
  sel_pair_1:+test=sel_pair,+case=1,+seed=24 \
  sel_pair_2:+test=sel_pair,+case=2,+seed=24 \
  sel_pair_3:+test=sel_pair,+case=3,+seed=24 \
  sel_pair_4:+test=sel_pair,+case=4,+seed=24 \
  sel_pair_5:+test=sel_pair,+case=5,+seed=24 \
  sel_pair_6:+test=sel_pair,+case=6,+seed=24 \
  sel_half_1:+test=sel_half,+case=1,+seed=24 \
  sel_half_2:+test=sel_half,+case=2,+seed=24
PEAK_RUNS_TAPS := \
  sel_flank_1:+test=sel_flank,+case=1,+seed=24,-G,TAPS=4,+define+GCR_TB_SET_TAPS \
  sel_flank_2:+test=sel_flank,+case=2,+seed=24,-G,TAPS=4,+define+GCR_TB_SET_TAPS \
  sel_narrow:+test=sel_narrow,+seed=24,-G,TAPS=4,+define+GCR_TB_SET_TAPS
PEAK_NAMES := $(foreach run,$(PEAK_RUNS) $(PEAK_RUNS_TAPS),$(firstword $(subst :, ,$(run))))

# The runs of release 4.4's peak analysis: one echo on sync pulses of 60
# and 100 samples, two echoes at the places of one dark-region chain, and
# three echoes within one sync width. Each must fail on release 4.3's RTL.
PEAK44_RUNS := \
  sel_wide_1:+test=sel_wide,+case=1,+seed=26 \
  sel_wide_2:+test=sel_wide,+case=2,+seed=26 \
  sel_chain_1:+test=sel_chain,+case=1,+seed=26 \
  sel_chain_2:+test=sel_chain,+case=2,+seed=26 \
  sel_three_1:+test=sel_three,+case=1,+seed=26 \
  sel_three_2:+test=sel_three,+case=2,+seed=26
PEAK44_RUNS_TAPS := \
  sel_wide_3:+test=sel_wide,+case=3,+seed=26,-G,TAPS=4,+define+GCR_TB_SET_TAPS
PEAK44_NAMES := $(foreach run,$(PEAK44_RUNS) $(PEAK44_RUNS_TAPS),$(firstword $(subst :, ,$(run))))

# The runs of release 4.5's peak analysis: two echoes near one trailing
# edge, two echoes at the places of one dark-region chain, an echo pair in
# the dark region, and one echo left of the dark region at TAPS 4 and 5.
# Each must fail on release 4.4's RTL but sel_left_4, the last case at
# TAPS 9, which release 4.4 already places. sel_side_1 checks the rules'
# own placement of an echo pair that they do not resolve, where at TAPS 9
# the dark region's side decides it; release 4.4, which has no side,
# places its false group elsewhere.
PEAK45_RUNS := \
  sel_held_1:+test=sel_held,+case=1,+seed=27 \
  sel_held_2:+test=sel_held,+case=2,+seed=27 \
  sel_places_1:+test=sel_places,+case=1,+seed=27 \
  sel_places_2:+test=sel_places,+case=2,+seed=27 \
  sel_darkpair_1:+test=sel_darkpair,+case=1,+seed=27 \
  sel_darkpair_2:+test=sel_darkpair,+case=2,+seed=27 \
  sel_left_4:+test=sel_left,+case=4,+seed=27 \
  sel_side_1:+test=sel_side,+case=1,+seed=27
PEAK45_RUNS_TAPS := \
  sel_left_1:+test=sel_left,+case=1,+seed=27,-G,TAPS=4,+define+GCR_TB_SET_TAPS \
  sel_left_2:+test=sel_left,+case=2,+seed=27,-G,TAPS=4,+define+GCR_TB_SET_TAPS \
  sel_left_3:+test=sel_left,+case=3,+seed=27,-G,TAPS=5,+define+GCR_TB_SET_TAPS
PEAK45_NAMES := $(filter-out sel_left_4,$(foreach run,$(PEAK45_RUNS) $(PEAK45_RUNS_TAPS),$(firstword $(subst :, ,$(run)))))

CORRECTED_RUNS := \
  est_clear_a:+test=est_clear_a,+seed=21 \
  est_clear_b:+test=est_clear_b,+seed=21 \
  est_clear_c:+test=est_clear_c,+seed=21 \
  flywheel_width:+test=flywheel_width,+seed=22 \
  flywheel_broad:+test=flywheel_broad,+seed=22 \
  flywheel_grid:+test=flywheel_grid,+seed=22 \
  flywheel_echo:+test=flywheel_echo,+seed=22 \
  sel_edge_1:+test=sel_edge,+case=1,+seed=23 \
  sel_edge_2:+test=sel_edge,+case=2,+seed=23 \
  sel_edge_3:+test=sel_edge,+case=3,+seed=23 \
  sel_edge_4:+test=sel_edge,+case=4,+seed=23 \
  sel_slope_1:+test=sel_slope,+case=1,+seed=23 \
  sel_slope_2:+test=sel_slope,+case=2,+seed=23 \
  reset_transfer:+test=reset_transfer,+seed=21 \
  $(PEAK_RUNS) \
  $(PEAK44_RUNS) \
  $(PEAK45_RUNS)
CORRECTED_RUNS_TAPS := \
  sel_near:+test=sel_near,+seed=23,-G,TAPS=4,+define+GCR_TB_SET_TAPS \
  $(PEAK_RUNS_TAPS) \
  $(PEAK44_RUNS_TAPS) \
  $(PEAK45_RUNS_TAPS)

CORRECTED_PERIOD ?= 6.25

.PHONY: corrected corrected-rtl corrected-netlist corrected-release-4-0 corrected-release-4-2 corrected-release-4-3 corrected-release-4-4

corrected: corrected-rtl corrected-netlist

# One shell loop over the runs: $(1) folder of the runs, $(2) design files,
# $(3) runs, $(4) 0 where every run must pass, 1 where every run must fail,
# $(5) names of runs that must fail whatever $(4) says. Each run has a
# folder of its own, in which the case files are found as from the
# project's root.
define corrected_loop
	@status=0; for run in $(3); do \
	  name=$${run%%:*}; args=$$(echo "$${run#*:}" | tr , ' '); dir=$(1)/$$name; \
	  expect=$(4); case " $(5) " in *" $$name "*) expect=1;; esac; \
	  rm -rf $$dir; mkdir -p $$dir; ln -s $(FLOW_ROOT)/tests $$dir/tests; \
	  printf '%s\n' $(2) $(CORRECTED_BENCH) $(foreach model,$(GATE_MODELS),-v $(model)) +define+FUNCTIONAL -I $$dir > $$dir/files.f; \
	  ( cd $$dir && $(SIM_EXE) sim -f files.f --top lufira_gcr_tb -nospecify --threads $(SIM_THREADS) \
	    --seed 1 $$args +period_ns=$(CORRECTED_PERIOD) > sim.log 2>&1 ); code=$$?; \
	  if [ $$expect = 0 ] && [ $$code = 0 ] && tail -1 $$dir/sim.log | grep -qx "BENCH PASS"; then \
	    echo "pass    $$name"; \
	  elif [ $$expect = 1 ] && [ $$code != 0 ] && grep -q "BENCH FAIL" $$dir/sim.log; then \
	    echo "caught  $$name: $$(grep -m1 -o 'BENCH FAIL.*' $$dir/sim.log | cut -c1-150)"; \
	  else \
	    tail -5 $$dir/sim.log; echo "MISSED  $$name (exit $$code)"; status=1; \
	  fi; \
	done; exit $$status
endef

corrected-rtl:
	@test -n "$(RTL_FILES)" || { echo "corrected-rtl: no RTL files from $(DESIGN_JSON)"; exit 1; }
	$(call corrected_loop,$(CORRECTED_DIR)/rtl,$(RTL_FILES),$(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS),0)
	@echo "corrected-rtl: $(words $(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS)) runs PASS on the RTL"

corrected-netlist:
	@test -f $(CORRECTED_NETLIST) || { echo "corrected-netlist: no routed netlist $(CORRECTED_NETLIST) (run make final)"; exit 1; }
	$(call corrected_loop,$(CORRECTED_DIR)/netlist,$(CORRECTED_NETLIST),$(CORRECTED_RUNS),0)
	@echo "corrected-netlist: $(words $(CORRECTED_RUNS)) runs PASS on the routed netlist; $(words $(CORRECTED_RUNS_TAPS)) run with another TAPS runs on the RTL alone"

# Release 4.0's RTL from the repository's history, with today's testbench
# and model: every run of release 4.2 must fail. Release 4.0 already places
# some peak runs' echoes (sel_flank_1), so they are left to release 4.2.
CORRECTED_OLD_RTL = $(CORRECTED_DIR)/release_4_0/rtl
CORRECTED_OLD_RUNS = $(filter-out $(PEAK_RUNS) $(PEAK_RUNS_TAPS) $(PEAK44_RUNS) $(PEAK44_RUNS_TAPS) $(PEAK45_RUNS) $(PEAK45_RUNS_TAPS),$(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS))

corrected-release-4-0:
	@test -n "$(RTL_FILES)" || { echo "corrected-release-4-0: no RTL files from $(DESIGN_JSON)"; exit 1; }
	rm -rf $(CORRECTED_OLD_RTL)
	mkdir -p $(CORRECTED_OLD_RTL)
	cd $(FLOW_ROOT) && for file in $(notdir $(RTL_FILES)); do \
	  git show $(CORRECTED_OLD):rtl/$$file > $(CORRECTED_OLD_RTL)/$$file || exit 1; done
	$(call corrected_loop,$(CORRECTED_DIR)/release_4_0,$(addprefix $(CORRECTED_OLD_RTL)/,$(notdir $(RTL_FILES))),$(CORRECTED_OLD_RUNS),1)
	@echo "corrected-release-4-0: $(words $(CORRECTED_OLD_RUNS)) runs FAIL on release 4.0's RTL"

# Release 4.2's RTL and model from the repository's history, with today's
# testbench: release 4.2's own runs must pass and release 4.3's peak runs
# must fail. Release 4.4's and 4.5's runs are left to the later targets.
# The model goes with its RTL, so that a peak run fails at its own check and
# not at the first sample that today's model places differently.
CORRECTED_4_2     ?= 7711627
CORRECTED_4_2_DIR  = $(CORRECTED_DIR)/release_4_2
CORRECTED_4_2_RUNS = $(filter-out $(PEAK44_RUNS) $(PEAK44_RUNS_TAPS) $(PEAK45_RUNS) $(PEAK45_RUNS_TAPS),$(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS))

corrected-release-4-2: CORRECTED_BENCH = $(CORRECTED_4_2_DIR)/model/gcr_model.sv $(FLOW_ROOT)/tb/gcr_tb_pkg.sv $(FLOW_ROOT)/tb/lufira_gcr_tb.sv

corrected-release-4-2:
	@test -n "$(RTL_FILES)" || { echo "corrected-release-4-2: no RTL files from $(DESIGN_JSON)"; exit 1; }
	rm -rf $(CORRECTED_4_2_DIR)
	mkdir -p $(CORRECTED_4_2_DIR)/rtl $(CORRECTED_4_2_DIR)/model
	cd $(FLOW_ROOT) && for file in $(notdir $(RTL_FILES)); do \
	  git show $(CORRECTED_4_2):rtl/$$file > $(CORRECTED_4_2_DIR)/rtl/$$file || exit 1; done
	cd $(FLOW_ROOT) && git show $(CORRECTED_4_2):model/gcr_model.sv > $(CORRECTED_4_2_DIR)/model/gcr_model.sv
	$(call corrected_loop,$(CORRECTED_4_2_DIR),$(addprefix $(CORRECTED_4_2_DIR)/rtl/,$(notdir $(RTL_FILES))),$(CORRECTED_4_2_RUNS),0,$(PEAK_NAMES))
	@echo "corrected-release-4-2: $(words $(CORRECTED_4_2_RUNS)) runs on release 4.2's RTL, $(words $(PEAK_NAMES)) of them FAIL as they must"

# Release 4.3's RTL and model from the repository's history, with today's
# testbench: the earlier releases' runs must pass and release 4.4's peak
# runs must fail. Release 4.5's runs are left to release 4.4's target.
CORRECTED_4_3     ?= a0f14f7
CORRECTED_4_3_DIR  = $(CORRECTED_DIR)/release_4_3
CORRECTED_4_3_RUNS = $(filter-out $(PEAK45_RUNS) $(PEAK45_RUNS_TAPS),$(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS))

corrected-release-4-3: CORRECTED_BENCH = $(CORRECTED_4_3_DIR)/model/gcr_model.sv $(FLOW_ROOT)/tb/gcr_tb_pkg.sv $(FLOW_ROOT)/tb/lufira_gcr_tb.sv

corrected-release-4-3:
	@test -n "$(RTL_FILES)" || { echo "corrected-release-4-3: no RTL files from $(DESIGN_JSON)"; exit 1; }
	rm -rf $(CORRECTED_4_3_DIR)
	mkdir -p $(CORRECTED_4_3_DIR)/rtl $(CORRECTED_4_3_DIR)/model
	cd $(FLOW_ROOT) && for file in $(notdir $(RTL_FILES)); do \
	  git show $(CORRECTED_4_3):rtl/$$file > $(CORRECTED_4_3_DIR)/rtl/$$file || exit 1; done
	cd $(FLOW_ROOT) && git show $(CORRECTED_4_3):model/gcr_model.sv > $(CORRECTED_4_3_DIR)/model/gcr_model.sv
	$(call corrected_loop,$(CORRECTED_4_3_DIR),$(addprefix $(CORRECTED_4_3_DIR)/rtl/,$(notdir $(RTL_FILES))),$(CORRECTED_4_3_RUNS),0,$(PEAK44_NAMES))
	@echo "corrected-release-4-3: $(words $(CORRECTED_4_3_RUNS)) runs on release 4.3's RTL, $(words $(PEAK44_NAMES)) of them FAIL as they must"

# Release 4.4's RTL and model from the repository's history, with today's
# testbench: the earlier releases' runs and sel_left_4 must pass and
# release 4.5's other peak runs must fail.
CORRECTED_4_4     ?= c235889
CORRECTED_4_4_DIR  = $(CORRECTED_DIR)/release_4_4

corrected-release-4-4: CORRECTED_BENCH = $(CORRECTED_4_4_DIR)/model/gcr_model.sv $(FLOW_ROOT)/tb/gcr_tb_pkg.sv $(FLOW_ROOT)/tb/lufira_gcr_tb.sv

corrected-release-4-4:
	@test -n "$(RTL_FILES)" || { echo "corrected-release-4-4: no RTL files from $(DESIGN_JSON)"; exit 1; }
	rm -rf $(CORRECTED_4_4_DIR)
	mkdir -p $(CORRECTED_4_4_DIR)/rtl $(CORRECTED_4_4_DIR)/model
	cd $(FLOW_ROOT) && for file in $(notdir $(RTL_FILES)); do \
	  git show $(CORRECTED_4_4):rtl/$$file > $(CORRECTED_4_4_DIR)/rtl/$$file || exit 1; done
	cd $(FLOW_ROOT) && git show $(CORRECTED_4_4):model/gcr_model.sv > $(CORRECTED_4_4_DIR)/model/gcr_model.sv
	$(call corrected_loop,$(CORRECTED_4_4_DIR),$(addprefix $(CORRECTED_4_4_DIR)/rtl/,$(notdir $(RTL_FILES))),$(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS),0,$(PEAK45_NAMES))
	@echo "corrected-release-4-4: $(words $(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS)) runs on release 4.4's RTL, $(words $(PEAK45_NAMES)) of them FAIL as they must"

# The side mutant: a copy of the RTL whose latest triangle's slope register
# reads bit 14 inverted (the sign-off mutant check's survivor of run R17),
# on which sel_side_1 must fail while sel_left_4 passes as on the RTL.
CORRECTED_SIDE_DIR = $(CORRECTED_DIR)/side_mutant
SIDE_MUTANT_RUNS   = $(filter sel_side_1:% sel_left_4:%,$(PEAK45_RUNS))

.PHONY: corrected-side-mutant

corrected-side-mutant:
	@test -n "$(RTL_FILES)" || { echo "corrected-side-mutant: no RTL files from $(DESIGN_JSON)"; exit 1; }
	rm -rf $(CORRECTED_SIDE_DIR); mkdir -p $(CORRECTED_SIDE_DIR)/rtl
	cp $(RTL_FILES) $(CORRECTED_SIDE_DIR)/rtl/
	sed -i "/assign side_product/,/;$$/s/(side_slope_q)/(side_slope_q ^ (PART_W)'(1 << 14))/g" $(CORRECTED_SIDE_DIR)/rtl/gcr_tap_select.sv
	@test $$(grep -c "side_slope_q ^ (PART_W)'(1 << 14)" $(CORRECTED_SIDE_DIR)/rtl/gcr_tap_select.sv) = 2 \
	  || { echo "corrected-side-mutant: the slope's four reads in side_product were not found"; exit 1; }
	$(call corrected_loop,$(CORRECTED_SIDE_DIR),$(addprefix $(CORRECTED_SIDE_DIR)/rtl/,$(notdir $(RTL_FILES))),$(SIDE_MUTANT_RUNS),0,sel_side_1)
	@echo "corrected-side-mutant: sel_side_1 FAILS on the side mutant as it must, sel_left_4 passes"

# ============================================================================
# Peak analysis sweep
# ============================================================================

# Single echoes of 0.12 and 0.2 (31 and 51 in 1/256) at every delay of the
# two ranges, on pulses of 44 and 44.5 samples, at TAPS 9 and 4. A run
# carries +gain on channel 0 and -gain on channel 1, so 416 runs hold the
# 832 cases, and each case is one line of the table. Each must reach the
# residual limit of the peak runs. Not part of CI.
SWEEP_DIR     ?= $(FLOW_ROOT)/build/corrected/sweep
SWEEP_TABLE   ?= $(FLOW_ROOT)/build/corrected/selector_sweep.txt
SWEEP_RTL     ?= $(RTL_FILES)
SWEEP_JOBS    ?= 12
SWEEP_THREADS := 1
SWEEP_FIELDS  := 6
SWEEP_DELAYS  := $(shell seq 28 62) $(shell seq 80 96)
SWEEP_RUNS    := $(foreach taps,9 4,$(foreach pulse,44 44.5,$(foreach gain,31 51,\
                   $(foreach delay,$(SWEEP_DELAYS),t$(taps)_w$(pulse)_g$(gain)_d$(delay)))))

.PHONY: selector-sweep

# One run, named t<TAPS>_w<pulse>_g<gain>_d<delay>. Its exit status is kept
# beside the log, and the table reads both.
$(SWEEP_DIR)/%/sim.log:
	@mkdir -p $(@D)
	@printf '%s\n' $(SWEEP_RTL) $(CORRECTED_BENCH) $(foreach model,$(GATE_MODELS),-v $(model)) +define+FUNCTIONAL -I $(@D) > $(@D)/files.f
	@set -- $(subst _, ,$*); \
	cd $(@D) && $(SIM_EXE) sim -f files.f --top lufira_gcr_tb -nospecify --threads $(SWEEP_THREADS) --seed 1 \
	  -G TAPS=$${1#t} +define+GCR_TB_SET_TAPS +test=sel_sweep +seed=25 +pulse=$${2#w} +gain=$${3#g} +delay=$${4#d} \
	  +fields=$(SWEEP_FIELDS) +period_ns=$(CORRECTED_PERIOD) > run.log 2>&1; echo $$? > sim.status; mv run.log sim.log

selector-sweep:
	@test -n "$(SWEEP_RTL)" || { echo "selector-sweep: no RTL files from $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SWEEP_DIR)
	@$(MAKE) --no-print-directory -j $(SWEEP_JOBS) $(foreach run,$(SWEEP_RUNS),$(SWEEP_DIR)/$(run)/sim.log)
	@{ printf '%4s %6s %6s %5s %9s %9s  %-5s %s\n' TAPS pulse delay gain residual limit check groups; \
	  for run in $(SWEEP_RUNS); do \
	    dir=$(SWEEP_DIR)/$$run; \
	    if [ "$$(cat $$dir/sim.status)" = 0 ] || grep -q '^SWEEP .* miss ' $$dir/sim.log; then \
	      sed -n 's/^SWEEP //p' $$dir/sim.log; \
	    else \
	      set -- $$(echo $$run | tr _ ' '); message=$$(grep -m1 -o 'BENCH FAIL.*' $$dir/sim.log || grep -m1 'error' $$dir/sim.log || tail -1 $$dir/sim.log); \
	      for sign in '' -; do \
	        printf '%4s %6.1f %6s %5s %9s %9s  %-5s %s\n' $${1#t} $${2#w} $${4#d} $$sign$${3#g} - - error "$$message"; \
	      done; \
	    fi; \
	  done; } > $(SWEEP_TABLE)
	@cases=$$(($$(wc -l < $(SWEEP_TABLE)) - 1)); misses=$$(awk 'NR > 1 && $$7 != "pass"' $(SWEEP_TABLE) | wc -l); \
	awk 'NR > 1 && $$7 != "pass"' $(SWEEP_TABLE) | head -40; \
	echo "selector-sweep: $$cases cases, $$misses missed, table in $(SWEEP_TABLE)"; \
	test $$cases = $$((2 * $(words $(SWEEP_RUNS)))) && test $$misses = 0

# ============================================================================
# Peak analysis sweeps of release 4.4
# ============================================================================

# scripts/sweep_sets.py lists the runs of each set: one echo at every delay
# from W - 4 to 300 on pulses of 36 to 127 samples at TAPS 9 and 4 (wide),
# echo pairs one and two widths apart (pairs), and random sets of three
# echoes within one width (triples). Each channel of a run is one case and
# one line of the set's table, and must reach the residual limit of the
# peak runs. The triples run on release 4.2's RTL and model too: a set
# that release 4.2 brings to its limit must reach it here. Not part of CI.
SWEEP44_SETS    := wide pairs triples
SWEEP44_DIR     ?= $(FLOW_ROOT)/build/corrected/sweep44
SWEEP44_TRIPLES ?= 120

# Release 4.5's sets (scripts/sweep_sets.py): two echoes near one trailing
# edge (held), two echoes one and two widths apart on pulses of 44 to 80
# samples (places), an echo pair in the dark region on pulses of 70 to 127
# samples (darkpair), and one echo left of the dark region at TAPS 4 and 5
# (left). held and places take every SWEEP45_STEP-th first delay, and
# SWEEP_SAMPLE above 1 keeps every n-th run of any set.
SWEEP45_SETS    := held places darkpair left
SWEEP45_STEP    ?= 4
# every SWEEP_SAMPLE-th run of a set (1: all)
SWEEP_SAMPLE    ?= 1

.PHONY: selector-sweeps selector-sweeps-4-5 $(addprefix selector-sweep-,$(SWEEP44_SETS) $(SWEEP45_SETS))

selector-sweeps: $(addprefix selector-sweep-,$(SWEEP44_SETS))

selector-sweeps-4-5: $(addprefix selector-sweep-,$(SWEEP45_SETS))

# $(1) set, $(2) folder, $(3) design files, $(4) model. Runs every run of
# the set with SWEEP_JOBS side by side and writes the set's table.
define sweep44_runs
	rm -rf $(2); mkdir -p $(2)
	python3 $(FLOW_ROOT)/scripts/sweep_sets.py $(1) --count $(SWEEP44_TRIPLES) --step $(SWEEP45_STEP) --sample $(SWEEP_SAMPLE) > $(2)/runs.txt
	printf '%s\n' $(3) $(4) $(FLOW_ROOT)/tb/gcr_tb_pkg.sv $(FLOW_ROOT)/tb/lufira_gcr_tb.sv \
	  $(foreach model,$(GATE_MODELS),-v $(model)) +define+FUNCTIONAL > $(2)/files.txt
	SIM_EXE=$(SIM_EXE) SWEEP_PERIOD=$(CORRECTED_PERIOD) xargs -P $(SWEEP_JOBS) -L 1 \
	  $(FLOW_ROOT)/tools/sweep_run.sh $(2) $(2)/files.txt < $(2)/runs.txt
	{ printf '%4s %6s %12s %12s %9s %9s  %-5s %s\n' TAPS pulse delays gains residual limit check groups; \
	  while read name taps pulse first second; do \
	    dir=$(2)/$$name; \
	    if [ "$$(cat $$dir/sim.status 2>/dev/null)" = 0 ] || grep -q '^SWEEP .* miss ' $$dir/sim.log 2>/dev/null; then \
	      sed -n 's/^SWEEP //p' $$dir/sim.log; \
	    else \
	      message=$$(grep -m1 -o 'BENCH FAIL.*' $$dir/sim.log 2>/dev/null || tail -1 $$dir/sim.log 2>/dev/null || echo 'no log'); \
	      for echoes in $$first $$second; do \
	        printf '%4s %6s %12s %12s %9s %9s  %-5s %s %s\n' $$taps $$pulse "$$echoes" - - - error "$$name:" "$$message"; \
	      done; \
	    fi; \
	  done < $(2)/runs.txt; } > $(2).txt
endef

# The table must hold two lines a run, each one a pass.
define sweep44_verdict
	@runs=$$(wc -l < $(2)/runs.txt); cases=$$(($$(wc -l < $(2).txt) - 1)); \
	misses=$$(awk 'NR > 1 && $$7 != "pass"' $(2).txt | wc -l); \
	awk 'NR > 1 && $$7 != "pass"' $(2).txt | head -40; \
	echo "selector-sweep-$(1): $$cases cases, $$misses missed, table in $(2).txt"; \
	test $$cases = $$((2 * runs)) && test $$misses = 0
endef

selector-sweep-wide selector-sweep-pairs $(addprefix selector-sweep-,$(SWEEP45_SETS)):
	@test -n "$(SWEEP_RTL)" || { echo "$@: no RTL files from $(DESIGN_JSON)"; exit 1; }
	$(call sweep44_runs,$(subst selector-sweep-,,$@),$(SWEEP44_DIR)/$(subst selector-sweep-,,$@),$(SWEEP_RTL),$(FLOW_ROOT)/model/gcr_model.sv)
	$(call sweep44_verdict,$(subst selector-sweep-,,$@),$(SWEEP44_DIR)/$(subst selector-sweep-,,$@))

# The triples on this design and on release 4.2's. A set lost here is one
# whose line passes on release 4.2 and misses on this design.
SWEEP44_4_2 = $(SWEEP44_DIR)/release_4_2

selector-sweep-triples:
	@test -n "$(SWEEP_RTL)" || { echo "$@: no RTL files from $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SWEEP44_4_2)/rtl $(SWEEP44_4_2)/model; mkdir -p $(SWEEP44_4_2)/rtl $(SWEEP44_4_2)/model
	cd $(FLOW_ROOT) && for file in $(notdir $(SWEEP_RTL)); do \
	  git show $(CORRECTED_4_2):rtl/$$file > $(SWEEP44_4_2)/rtl/$$file || exit 1; done
	cd $(FLOW_ROOT) && git show $(CORRECTED_4_2):model/gcr_model.sv > $(SWEEP44_4_2)/model/gcr_model.sv
	$(call sweep44_runs,triples,$(SWEEP44_DIR)/triples,$(SWEEP_RTL),$(FLOW_ROOT)/model/gcr_model.sv)
	$(call sweep44_runs,triples,$(SWEEP44_4_2)/triples,$(addprefix $(SWEEP44_4_2)/rtl/,$(notdir $(SWEEP_RTL))),$(SWEEP44_4_2)/model/gcr_model.sv)
	@here=$(SWEEP44_DIR)/triples.txt; old=$(SWEEP44_4_2)/triples.txt; \
	sets=$$(($$(wc -l < $$here) - 1)); \
	test $$sets = $$((2 * $$(wc -l < $(SWEEP44_DIR)/triples/runs.txt))) && test $$(($$(wc -l < $$old) - 1)) = $$sets \
	  || { echo "selector-sweep-triples: a table is short"; exit 1; }; \
	paste -d '|' $$old $$here | awk -F'|' 'NR > 1 { split($$1, a, " "); split($$2, b, " "); \
	  if (a[3] != b[3] || a[4] != b[4]) { print "sets differ: " $$0; bad++ } \
	  if (a[7] == "pass") old++; if (b[7] == "pass") new++; \
	  if (a[7] == "pass" && b[7] != "pass") { print "lost: " $$2; lost++ } \
	  if (b[7] == "error" || a[7] == "error") { print "error: " $$0; bad++ } } \
	  END { printf "selector-sweep-triples: %d sets, %d reach the limit on release 4.2, %d here, %d lost\n", NR - 1, old, new, lost; \
	        exit (lost + bad > 0) }'

# ============================================================================
# Peak analysis sweeps on the model
# ============================================================================

# Every set of scripts/sweep_sets.py but the triples (judged against release
# 4.2 on the RTL) with every first delay, on the model's
# peak analysis and placement alone: tb/gcr_sel_harness.sv forms each case's
# sums and scripts/sweep_model.py judges the placements (each echo beyond
# the near group started at its delay within 25%, nothing else). The
# testbench's runs of the sets above measure the residual on the RTL; the
# harness covers the delays that they step over, in about a minute.
# selector-sweeps-model-fault runs the sets on release 4.4's model, which
# must miss cases of release 4.5's sets. Not part of CI.
MODEL_SWEEP_DIR  ?= $(FLOW_ROOT)/build/corrected/sweep_model
MODEL_SWEEP_SETS := wide pairs $(SWEEP45_SETS)

.PHONY: selector-sweeps-model selector-sweeps-model-fault

# $(1) folder, $(2) model
define model_sweep_runs
	rm -rf $(1); mkdir -p $(1)
	taps=$$(python3 $(FLOW_ROOT)/scripts/sweep_model.py cases $(1) $(MODEL_SWEEP_SETS)) || exit 1; \
	for t in $$taps; do \
	  ( cd $(1) && $(SIM_EXE) sim $(2) $(FLOW_ROOT)/tb/gcr_sel_harness.sv --top gcr_sel_harness -G TAPS=$$t \
	      +cases=cases_$$t.txt > result_$$t.log 2>&1 ) || { tail -5 $(1)/result_$$t.log; exit 1; }; \
	done
endef

selector-sweeps-model:
	$(call model_sweep_runs,$(MODEL_SWEEP_DIR),$(FLOW_ROOT)/model/gcr_model.sv)
	@python3 $(FLOW_ROOT)/scripts/sweep_model.py judge $(MODEL_SWEEP_DIR) $(MODEL_SWEEP_SETS) > $(MODEL_SWEEP_DIR).txt; \
	  code=$$?; cat $(MODEL_SWEEP_DIR).txt; exit $$code

selector-sweeps-model-fault:
	rm -rf $(MODEL_SWEEP_DIR)_4_4; mkdir -p $(MODEL_SWEEP_DIR)_4_4
	cd $(FLOW_ROOT) && git show $(CORRECTED_4_4):model/gcr_model.sv > $(MODEL_SWEEP_DIR)_4_4/gcr_model.sv
	$(call model_sweep_runs,$(MODEL_SWEEP_DIR)_4_4/run,$(MODEL_SWEEP_DIR)_4_4/gcr_model.sv)
	@python3 $(FLOW_ROOT)/scripts/sweep_model.py judge $(MODEL_SWEEP_DIR)_4_4/run $(MODEL_SWEEP_SETS) --show 0 > $(MODEL_SWEEP_DIR)_4_4.txt; \
	  code=$$?; cat $(MODEL_SWEEP_DIR)_4_4.txt; \
	  if [ $$code = 1 ] && grep -q 'sweep_model held: .* [1-9][0-9]* not placed' $(MODEL_SWEEP_DIR)_4_4.txt \
	     && grep -q 'sweep_model left: .* [1-9][0-9]* not placed' $(MODEL_SWEEP_DIR)_4_4.txt; then \
	    echo "selector-sweeps-model-fault: release 4.4's model misses release 4.5's cases, as it must"; \
	  else echo "selector-sweeps-model-fault: MISSED (exit $$code)"; exit 1; fi

# ============================================================================
# sim.mk : simulator and equivalence checker commands
# ============================================================================

SIM_EXE     ?= poppy
SIM_THREADS ?= 4
SIM_DIR     ?= $(FLOW_ROOT)/build/sim

# One run of the testbench in the simulator, four-state, with its plusargs.
# $(1) is the run's name, $(2) its plusargs.
define run_sim
	mkdir -p $(SIM_DIR)
	$(SIM_EXE) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --threads $(SIM_THREADS) \
	  --seed 1 $(2) +period_ns=6.25 > $(SIM_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(SIM_DIR)/$(1).log; exit 1; }
	tail -1 $(SIM_DIR)/$(1).log | grep -qx "BENCH PASS" \
	  || { tail -20 $(SIM_DIR)/$(1).log; echo "$(1): no BENCH PASS"; exit 1; }
endef

# One run whose verdict the caller reads from its log: the exit status is
# kept in $(1).status beside the log. $(1) is the run's name, $(2) its
# plusargs.
define run_sim_kept
	mkdir -p $(SIM_DIR)
	$(SIM_EXE) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --threads $(SIM_THREADS) \
	  --seed 1 $(2) +period_ns=6.25 > $(SIM_DIR)/$(1).log 2>&1; echo $$? > $(SIM_DIR)/$(1).status
endef

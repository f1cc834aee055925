# ============================================================================
# listed.mk : testbench runs that fail and stand in signoff/pending
# ============================================================================

LISTED_DIR     := $(FLOW_ROOT)/build/listed
LISTED_PENDING ?= $(FLOW_ROOT)/signoff/pending
LISTED_THREADS ?= 2

.PHONY: status-listed status-listed-fault

status-listed status-listed-fault: SIM_DIR := $(LISTED_DIR)
status-listed status-listed-fault: SIM_THREADS := $(LISTED_THREADS)

$(LISTED_DIR)/files.f: $(DESIGN_JSON)
	$(call perf_file_list,$@)

# ============================================================================
# STATUS at a line start
# ============================================================================

# The run passes once the design and the model agree, and the row must then
# leave signoff/pending. While they differ it passes only as a listed miss.
status-listed: $(LISTED_DIR)/files.f
	$(call run_sim_kept,status,+test=status +seed=13)
	@log=$(LISTED_DIR)/status.log; \
	if [ "$$(cat $(LISTED_DIR)/status.status)" = 0 ] && tail -1 $$log | grep -qx "BENCH PASS"; then \
	  if grep -q "^status-line-start " $(LISTED_PENDING); then \
	    echo "status-listed: FAIL, the run passes and status-line-start must leave signoff/pending"; exit 1; \
	  fi; \
	  echo "status-listed: PASS"; \
	elif grep -q "^BENCH FAIL: status registers differ from the model" $$log; then \
	  grep -q "^status-line-start " $(LISTED_PENDING) \
	    || { echo "status-listed: FAIL, not in signoff/pending"; exit 1; }; \
	  echo "status-listed: miss listed in signoff/pending: $$(grep -m1 '^BENCH FAIL' $$log | cut -c1-150)"; \
	else \
	  tail -5 $$log; echo "status-listed: FAIL, no verdict of the status run in the log"; exit 1; \
	fi

# The run passes, so a pending list that still holds the row must fail the
# target.
status-listed-fault:
	@mkdir -p $(LISTED_DIR)
	@echo "status-line-start  row left behind" > $(LISTED_DIR)/stale_pending
	@if $(MAKE) --no-print-directory status-listed LISTED_PENDING=$(LISTED_DIR)/stale_pending > $(LISTED_DIR)/fault.log 2>&1; then \
	  cat $(LISTED_DIR)/fault.log; echo "status-listed-fault: MISSED, a stale row passed"; exit 1; \
	fi; \
	grep -q "status-listed: FAIL, the run passes and status-line-start must leave signoff/pending" $(LISTED_DIR)/fault.log \
	  || { cat $(LISTED_DIR)/fault.log; echo "status-listed-fault: MISSED, wrong failure"; exit 1; }; \
	echo "status-listed-fault: caught a row left in signoff/pending after the run passed"

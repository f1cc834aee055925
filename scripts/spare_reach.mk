# ============================================================================
# spare_reach.mk : release 2.1's cone mapped onto a layout's spares
# ============================================================================

# The cone of release 2.1, with its layout nets named by their nearest
# registers (eco/release_2_1_cone.json), mapped onto the spare cells of the
# current layout with the reach, mapper and stand-ins of the metal-only
# ECO. Nothing is rewired or routed. The report compares spares used,
# stand-ins and distances with release 2.1's own mapping on release 2.0's
# layout, and the table gives the spares of every cluster that stay free.

SPARES_MAP_DIR       ?= $(FLOW_ROOT)/build/eco/spares_map
SPARES_MAP_RESULTS   ?= $(ORFS_RESULTS)
SPARES_MAP_CONE      ?= $(FLOW_ROOT)/eco/release_2_1_cone.json
SPARES_MAP_CONFIG    ?= $(FLOW_ROOT)/flow/config.mk
SPARES_MAP_REFERENCE ?= $(FLOW_ROOT)/runs/release_2_1_spares.txt
SPARES_MAP_REACH     ?= $(METAL_REACH)

SPARES_MAP = python3 $(FLOW_ROOT)/eco/spare_map.py --layout $(SPARES_MAP_RESULTS)/6_final.v \
	--def $(SPARES_MAP_RESULTS)/6_final.def --lef $(ECO_LEFS) --liberty $(ECO_LIB)

.PHONY: eco-spares-map eco-spares-map-fault eco-spares-clock-fault

# ============================================================================
# Mapping
# ============================================================================

# The mapping at the ECO's reach. Where a kind runs out within it, the
# mapping stops, which passes only while signoff/pending lists
# eco-spares-map; the mapping is then made again at SPARES_MAP_WIDE_REACH
# for the record's figures and table (in wide/).
SPARES_MAP_WIDE_REACH ?= 450

# $(1) reach, $(2) output folder
spares_map_run = \
	mkdir -p $(2)/work && rm -f $(2)/spares.txt && \
	$(SPARES_MAP) --reach $(1) --anchored $(SPARES_MAP_CONE) --spare-config $(SPARES_MAP_CONFIG) \
	  --reference $(SPARES_MAP_REFERENCE) --work $(2)/work \
	  --report $(2)/spares.txt.tmp --table $(2)/table.txt > $(2)/spare_map.log 2>&1 \
	  && mv $(2)/spares.txt.tmp $(2)/spares.txt

eco-spares-map:
	@if $(call spares_map_run,$(SPARES_MAP_REACH),$(SPARES_MAP_DIR)); then \
	  cat $(SPARES_MAP_DIR)/spare_map.log; exit 0; \
	fi; \
	tail -3 $(SPARES_MAP_DIR)/spare_map.log; \
	grep -q "no free spare" $(SPARES_MAP_DIR)/spare_map.log \
	  || { echo "eco-spares-map: FAIL, the mapping stopped for another reason"; exit 1; }; \
	grep -q "^eco-spares-map " signoff/pending \
	  || { echo "eco-spares-map: FAIL at $(SPARES_MAP_REACH) um, not in signoff/pending"; exit 1; }; \
	echo "eco-spares-map: FAIL at $(SPARES_MAP_REACH) um, listed in signoff/pending; the mapping at $(SPARES_MAP_WIDE_REACH) um:"; \
	if $(call spares_map_run,$(SPARES_MAP_WIDE_REACH),$(SPARES_MAP_DIR)/wide); then \
	  cat $(SPARES_MAP_DIR)/wide/spare_map.log; \
	else \
	  tail -3 $(SPARES_MAP_DIR)/wide/spare_map.log; echo "eco-spares-map: FAIL at $(SPARES_MAP_WIDE_REACH) um too"; exit 1; \
	fi

# ============================================================================
# Fault runs
# ============================================================================

# Two damaged inputs, each of which must stop the mapping with its own
# message: an anchor that names a register the layout lacks, and a spare
# mix with a kind that no cluster of the layout carries.
eco-spares-map-fault: $(SPARES_MAP_CONE) $(SPARES_MAP_CONFIG) $(SPARES_MAP_RESULTS)/6_final.v $(SPARES_MAP_RESULTS)/6_final.def
	rm -rf $(SPARES_MAP_DIR)/faults
	mkdir -p $(SPARES_MAP_DIR)/faults/work
	python3 $(FLOW_ROOT)/tests/eco/damage_cone.py $(SPARES_MAP_CONE) $(SPARES_MAP_CONFIG) \
	  --cone-out $(SPARES_MAP_DIR)/faults/cone.json --config-out $(SPARES_MAP_DIR)/faults/config.mk \
	  > $(SPARES_MAP_DIR)/faults/damage.log
	status=0; \
	register=$$(sed -n 's/^register \(.*\), kind .*/\1/p' $(SPARES_MAP_DIR)/faults/damage.log); \
	kind=$$(sed -n 's/.*, kind \(.*\)/\1/p' $(SPARES_MAP_DIR)/faults/damage.log); \
	test -n "$$register" -a -n "$$kind" || { echo "MISSED  eco-spares-map fault: no damaged input written"; exit 1; }; \
	for case in register kind; do \
	  case $$case in \
	    register) cone=$(SPARES_MAP_DIR)/faults/cone.json; config=$(SPARES_MAP_CONFIG); want="$$register" ;; \
	    kind) cone=$(SPARES_MAP_CONE); config=$(SPARES_MAP_DIR)/faults/config.mk; want="$$kind" ;; \
	  esac; \
	  log=$(SPARES_MAP_DIR)/faults/$$case.log; \
	  if $(SPARES_MAP) --reach $(SPARES_MAP_REACH) --anchored $$cone --spare-config $$config --work $(SPARES_MAP_DIR)/faults/work \
	      --report $(SPARES_MAP_DIR)/faults/$$case.txt --table $(SPARES_MAP_DIR)/faults/$$case.table > $$log 2>&1; then \
	    echo "MISSED  eco-spares-map fault $$case: the mapping passed"; status=1; \
	  elif grep -qF -- "$$want" $$log; then \
	    echo "caught  eco-spares-map fault $$case: $$(tail -1 $$log | cut -c1-160)"; \
	  else \
	    echo "MISSED  eco-spares-map fault $$case: failed without naming $$want"; tail -3 $$log; status=1; \
	  fi; \
	done; exit $$status

# Damaged copies of the layout's netlist, each with one spare flop's clock
# path cut, looped or run through a kind the trace does not know, must stop
# the mapping with a message that names that flop.
eco-spares-clock-fault:
	python3 $(FLOW_ROOT)/tests/eco/spare_clock_fault.py $(SPARES_MAP_RESULTS) $(SPARES_MAP_DIR)/clock_faults

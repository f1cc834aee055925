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
	--def $(SPARES_MAP_RESULTS)/6_final.def --lef $(ECO_LEFS) --liberty $(ECO_LIB) --reach $(SPARES_MAP_REACH)

.PHONY: eco-spares-map eco-spares-map-fault

# ============================================================================
# Mapping
# ============================================================================

$(SPARES_MAP_DIR)/spares.txt: $(FLOW_ROOT)/eco/spare_map.py $(FLOW_ROOT)/eco/cone_anchor.py $(FLOW_ROOT)/eco/cone.py \
                              $(SPARES_MAP_CONE) $(SPARES_MAP_CONFIG) $(SPARES_MAP_REFERENCE) \
                              $(SPARES_MAP_RESULTS)/6_final.v $(SPARES_MAP_RESULTS)/6_final.def
	mkdir -p $(SPARES_MAP_DIR)/work
	$(SPARES_MAP) --anchored $(SPARES_MAP_CONE) --spare-config $(SPARES_MAP_CONFIG) \
	  --reference $(SPARES_MAP_REFERENCE) --work $(SPARES_MAP_DIR)/work \
	  --report $@.tmp --table $(SPARES_MAP_DIR)/table.txt > $(SPARES_MAP_DIR)/spare_map.log 2>&1 \
	  || { tail -5 $(SPARES_MAP_DIR)/spare_map.log; exit 1; }
	mv $@.tmp $@

eco-spares-map: $(SPARES_MAP_DIR)/spares.txt
	cat $(SPARES_MAP_DIR)/spare_map.log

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
	  if $(SPARES_MAP) --anchored $$cone --spare-config $$config --work $(SPARES_MAP_DIR)/faults/work \
	      --report $(SPARES_MAP_DIR)/faults/$$case.txt --table $(SPARES_MAP_DIR)/faults/$$case.table > $$log 2>&1; then \
	    echo "MISSED  eco-spares-map fault $$case: the mapping passed"; status=1; \
	  elif grep -qF -- "$$want" $$log; then \
	    echo "caught  eco-spares-map fault $$case: $$(tail -1 $$log | cut -c1-160)"; \
	  else \
	    echo "MISSED  eco-spares-map fault $$case: failed without naming $$want"; tail -3 $$log; status=1; \
	  fi; \
	done; exit $$status

# ============================================================================
# formal.mk : proofs that mutants 13 and 94 are invisible
# ============================================================================

FORMAL_ROOT    ?= $(CURDIR)
FORMAL_DIR     ?= $(FORMAL_ROOT)/build/formal
FORMAL_TIMEOUT ?= 600
SBY            ?= sby

SEGMENT_SBY   := $(FORMAL_ROOT)/tests/formal/mutant_13.sby
PLACEMENT_SBY := $(FORMAL_ROOT)/tests/formal/placement_hold.sby
MUTANT_94_SBY := $(FORMAL_ROOT)/tests/formal/mutant_94.sby
MUTANT_RTL    := $(FORMAL_DIR)/rtl

# ============================================================================
# Mutated segment
# ============================================================================

# The copy must differ from rtl/gcr_segment.sv in exactly the module name and
# the use_ram line. A missed substitution would compare the segment with
# itself and pass.
define make_mutant
	mkdir -p $(MUTANT_RTL)
	sed -e 's/^module gcr_segment$$/module gcr_segment_mutant/' \
	    -e "s/^  assign use_ram   = length > 8'd2;$$/  assign use_ram   = {length[7:1], 1'b1} > 8'd2;/" \
	    $(FORMAL_ROOT)/rtl/gcr_segment.sv > $(MUTANT_RTL)/gcr_segment_mutant.sv
	diff $(FORMAL_ROOT)/rtl/gcr_segment.sv $(MUTANT_RTL)/gcr_segment_mutant.sv \
	  | grep -c '^[<>]' | grep -qx 4 || { echo "mutant copy: substitution missed"; exit 1; }
	grep -q "^  assign use_ram   = {length\[7:1\], 1'b1} > 8'd2;$$" $(MUTANT_RTL)/gcr_segment_mutant.sv \
	  || { echo "mutant copy: use_ram line not mutated"; exit 1; }
endef

# ============================================================================
# Mutated placement
# ============================================================================

# Mutant 94 loads load_coef on every cycle out of reset. The copy keeps the
# res_valid branch as it is and turns the estimate_step branch into a plain
# else that also loads load_coef, so no other register changes its
# condition. The diff must match the expected lines exactly.
define make_mutant_94
	mkdir -p $(MUTANT_RTL)
	sed -e 's/^module gcr_placement$$/module gcr_placement_mutant/' \
	    -e '/^    end else if (estimate_step) begin$$/N' \
	    -e "s/^    end else if (estimate_step) begin\n      result_pending <= 1'b0;$$/    end else begin\n      load_coef      <= res_coef;\n      if (estimate_step) result_pending <= 1'b0;/" \
	    $(FORMAL_ROOT)/rtl/gcr_placement.sv > $(MUTANT_RTL)/gcr_placement_mutant.sv
	printf '%s\n' \
	  '< module gcr_placement' \
	  '> module gcr_placement_mutant' \
	  '<     end else if (estimate_step) begin' \
	  "<       result_pending <= 1'b0;" \
	  '>     end else begin' \
	  '>       load_coef      <= res_coef;' \
	  ">       if (estimate_step) result_pending <= 1'b0;" \
	  > $(MUTANT_RTL)/gcr_placement_mutant.expected
	diff $(FORMAL_ROOT)/rtl/gcr_placement.sv $(MUTANT_RTL)/gcr_placement_mutant.sv \
	  | grep '^[<>]' | cmp -s $(MUTANT_RTL)/gcr_placement_mutant.expected - \
	  || { echo "mutant 94 copy: diff is not the load_coef change alone"; exit 1; }
endef

# ============================================================================
# Runs
# ============================================================================

# $(1) is the .sby file, $(2) the task, $(3) the verdict that passes (PASS or
# FAIL). Any other verdict, a time-out or a missing status fails.
define run_sby
	rm -rf $(FORMAL_DIR)/$(basename $(notdir $(1)))_$(2)
	FORMAL_ROOT=$(FORMAL_ROOT) MUTANT_RTL=$(MUTANT_RTL) timeout $(FORMAL_TIMEOUT) \
	  $(SBY) -f $(1) -d $(FORMAL_DIR)/$(basename $(notdir $(1)))_$(2) $(2) \
	  > $(FORMAL_DIR)/$(basename $(notdir $(1)))_$(2).log 2>&1; \
	status=$$?; \
	verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(FORMAL_DIR)/$(basename $(notdir $(1)))_$(2).log | tail -1); \
	if [ "$$verdict" = "$(3)" ]; then \
	  echo "$(basename $(notdir $(1))) $(2): $$verdict as expected"; \
	else \
	  grep -E "summary|ERROR" $(FORMAL_DIR)/$(basename $(notdir $(1)))_$(2).log | tail -5; \
	  echo "$(basename $(notdir $(1))) $(2): $${verdict:-no verdict} (exit $$status), expected $(3)"; exit 1; \
	fi
endef

.PHONY: mutant-proof mutant-proof-fault

mutant-proof:
	$(make_mutant)
	$(call run_sby,$(SEGMENT_SBY),proof,PASS)
	$(call run_sby,$(SEGMENT_SBY),reach,PASS)
	$(call run_sby,$(PLACEMENT_SBY),hold_a,PASS)
	$(call run_sby,$(PLACEMENT_SBY),hold_b,PASS)
	$(call run_sby,$(PLACEMENT_SBY),hold_c,PASS)
	$(make_mutant_94)
	$(call run_sby,$(MUTANT_94_SBY),select,PASS)
	$(call run_sby,$(MUTANT_94_SBY),proof,PASS)
	$(call run_sby,$(MUTANT_94_SBY),reach,PASS)
	@echo "mutant-proof: PASS"

# A claim one enabled step short of the segment proof, a hold of group A
# claimed after a change of segment B alone, the mutant 94 miter without its
# premise, and channel 1's coefficients paired with channel 0's res_valid
# must all give counterexamples.
mutant-proof-fault:
	$(make_mutant)
	$(call run_sby,$(SEGMENT_SBY),fault,FAIL)
	$(call run_sby,$(PLACEMENT_SBY),fault,FAIL)
	$(make_mutant_94)
	$(call run_sby,$(MUTANT_94_SBY),fault,FAIL)
	$(call run_sby,$(MUTANT_94_SBY),select_fault,FAIL)
	@echo "mutant-proof-fault: PASS"

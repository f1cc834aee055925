# ============================================================================
# Makefile : build, test and sign-off targets of lufira_gcr
# ============================================================================

FLOW_ROOT := $(CURDIR)
CONFIG    := signoff/lufira_gcr.toml
SIGNOFF   := signoff run $(CONFIG)
JOBS      ?= 8

include flow/Makefile.flow
include tools/sim.mk

.PHONY: all bench mutants coverage early check-floorplan eqcheck ci signoff views clean

all: final

# ============================================================================
# Function
# ============================================================================

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage -j $(JOBS)

# ============================================================================
# Layout checks
# ============================================================================

early: place
	$(SIGNOFF) --early $(ORFS_RESULTS)/3_place.def --out build/signoff/early

check-floorplan: place
	scripts/check_floorplan.sh $(ORFS_RESULTS)/3_place.def $(FLOW_ROOT)/flow/config.mk

# ============================================================================
# Sign-off
# ============================================================================

ci: bench final early check-floorplan eqcheck

signoff: final
	$(SIGNOFF)

clean:
	rm -rf build/flow build/signoff build/sim

# VCAT/LCAS deskew engine

DESIGN := vcat_deskew
CONFIG := signoff/vcat_deskew.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/timing.mk
include model/model.mk
include tests/checks.mk
include eco/eco.mk
include tests/regression.mk

.PHONY: bench mutants early test signoff regression regression-bad

# Run the testbench through the sign-off command
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Run the testbench and its mutants
mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

# Check constraints on the placed design
early: $(FLOW_BUILD)/6_place.def
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/6_place.def --out build/signoff/early

# Run everything that CI runs
test:
	bash scripts/run_tests.sh

# Build to GDS and the views, then run the sign-off command and the own checks
signoff:
	bash scripts/run_signoff.sh

# Equivalence of the placed netlist with the RTL

EQCHECK_THREADS ?= 8
EQCHECK_BUDGET ?= 300

# Search of the register match. Since the layout tool's estimates follow
# the extraction rules, placement rebuilds cones that the narrower search
# (moved) leaves undecided with no point compared; the full one proves the
# placed netlist in about 10 s.
EQCHECK_SEARCH ?= all
export EQCHECK EQCHECK_THREADS EQCHECK_BUDGET EQCHECK_SEARCH

EQCHECK_SOURCES := tools/eqcheck.mk tools/eqcheck.sh tools/eqcheck_job.yaml tools/eqcheck_report.py tools/remove_port.py
EQCHECK_NETLIST := $(FLOW_BUILD)/6_place.v
EQCHECK_STAGES := $(FLOW_BUILD)/stages
RTL_MANIFEST := $(FLOW_BUILD)/rtl.sha256

.PHONY: equivalence equivalence-bad

# Prove a netlist equal to the RTL that a layout folder's synthesis read:
# $(1) netlist, $(2) layout folder, $(3) working folder, $(4) search (moved
# or all)
prove_equal = EQCHECK_SEARCH=$(4) bash tools/eqcheck.sh $(1) $(2)/stages $(2)/rtl.sha256 $(3)
EQUIVALENCE_SOURCES := $(EQCHECK_SOURCES)

# Record the RTL just before synthesis reads it. The check writes its
# reference only from files that still match, so both come from one RTL.
$(FLOW_BUILD)/synth.v: $(RTL_MANIFEST)
$(RTL_MANIFEST): design.json $(RTL_FILES)
	@mkdir -p $(@D)
	sha256sum design.json $(RTL_FILES) > $@

equivalence: $(EQCHECK_NETLIST) $(RTL_MANIFEST) $(EQCHECK_SOURCES)
	@$(call run_logged,bash tools/eqcheck.sh $(EQCHECK_NETLIST) $(EQCHECK_STAGES) $(RTL_MANIFEST) $(FLOW_BUILD)/eqcheck,eqcheck)

# The check must fail on a copy of the netlist with one gate flipped, and
# name a memory pin that the gate drives or the gate itself. Memory pins
# that the RTL drives alike are reported by one of them, which need not be
# the flipped gate's.
EQCHECK_FAULT := tests/faults/flip_gate.py
EQCHECK_BAD := $(FLOW_BUILD)/eqcheck_bad
equivalence-bad: $(EQCHECK_NETLIST) $(RTL_MANIFEST) $(EQCHECK_SOURCES) $(EQCHECK_FAULT)
	@mkdir -p $(EQCHECK_BAD)
	@echo "equivalence-bad: writing a copy of $(EQCHECK_NETLIST) with one gate flipped"
	@python3 -B $(EQCHECK_FAULT) $(EQCHECK_NETLIST) $(EQCHECK_BAD)/6_place_flipped.v --point $(EQCHECK_BAD)/point.txt \
	    --gate $(EQCHECK_BAD)/gate.txt \
	    || { echo "equivalence-bad: FAIL, the faulty copy could not be written"; exit 1; }
	@status=0; \
	bash tools/eqcheck.sh $(EQCHECK_BAD)/6_place_flipped.v $(EQCHECK_STAGES) $(RTL_MANIFEST) $(EQCHECK_BAD)/check \
	    > $(EQCHECK_BAD)/check.log 2>&1 || status=$$?; \
	grep -E '^eqcheck: (verdict|differ|points|reason|PASS|FAIL)' $(EQCHECK_BAD)/check.log; \
	if [ $$status -eq 0 ]; then \
	    echo "equivalence-bad: FAIL, the check passed the flipped netlist"; exit 1; \
	elif [ $$status -ne 1 ]; then \
	    echo "equivalence-bad: FAIL, the check gave no counterexample (exit $$status), see $(EQCHECK_BAD)/check.log"; exit 1; \
	elif sed 's/^/eqcheck: differs at /; s/$$/, /' $(EQCHECK_BAD)/point.txt | grep -qF -f - $(EQCHECK_BAD)/check.log; then \
	    echo "equivalence-bad: PASS, the check found a pin that the flipped gate drives"; \
	elif grep -qF "eqcheck: suspect $$(cat $(EQCHECK_BAD)/gate.txt) (" $(EQCHECK_BAD)/check.log; then \
	    echo "equivalence-bad: PASS, the check named the flipped gate $$(cat $(EQCHECK_BAD)/gate.txt) as the suspect"; \
	else \
	    echo "equivalence-bad: FAIL, the check found a difference but neither at a pin that the flipped gate drives nor at the gate"; exit 1; \
	fi

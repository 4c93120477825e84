# Timing on sign-off parasitics
#
# Each mode and corner is timed in a session of its own on the SPEF that
# the sign-off command extracted from the same layout. TIMING_READ=def
# reads the DEF in OpenROAD, as sign-off does, in about a minute a
# session. TIMING_READ=odb reads the routed database in the layout tool in
# seconds, but its delay calculation differs: register paths read up to
# 0.05 ns apart from sign-off, and ports timed against a -reference_pin
# up to 0.16 ns worse, since it takes the early derate on the reference's
# clock path.

TIMING_LAYOUT ?= $(FLOW_BUILD)
TIMING_SIGNOFF ?= build/signoff/$(DESIGN)
TIMING_MODES ?= func shift
TIMING_CORNERS ?= slow fast
TIMING_READ ?= def
TIMING_THREADS ?= 2

timing_tool = $(if $(filter def,$(TIMING_READ)),PNR_HOOKS= openroad -exit -no_splash -threads $(THREADS),$(PNR))

# One session: $(1) mode, $(2) corner, $(3) sign-off folder
timing_session = CORNER=$(2) TIMING_MODE=$(1) TIMING_READ=$(TIMING_READ) \
	TIMING_LAYOUT=$(TIMING_LAYOUT) TIMING_SIGNOFF=$(3) $(timing_tool) flow/signoff_timing.tcl

.PHONY: signoff-timing signoff-timing-bad

signoff-timing signoff-timing-bad: THREADS = $(TIMING_THREADS)

signoff-timing:
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	    $(call run_logged,$(call timing_session,$(mode),$(corner),$(TIMING_SIGNOFF)),signoff_timing_$(mode)_$(corner)) && )) true

# The script must fail on a sign-off folder without the slow SPEF, on one
# whose SPEF is cut off in mid-line, on one whose SPEF ends cleanly after
# half of its nets, and on one that was run on another DEF
TIMING_BAD := $(FLOW_BUILD)/signoff_timing_bad
TIMING_SLOW_SPEF = $(wildcard $(TIMING_SIGNOFF)/parasitics/slow_*.spef)

signoff-timing-bad:
	@test -n "$(TIMING_SLOW_SPEF)" || { echo "signoff-timing-bad: no slow SPEF in $(TIMING_SIGNOFF)/parasitics"; exit 1; }
	@rm -rf $(TIMING_BAD)
	@for spoil in missing cut short other; do \
	    mkdir -p $(TIMING_BAD)/$$spoil/parasitics && cp $(TIMING_SIGNOFF)/report.json $(TIMING_BAD)/$$spoil/; \
	done
	@other=$$(echo another layout | sha256sum | cut -c1-64); \
	    sed -E "s/(final\.def\": *\")[0-9a-f]{64}/\1$$other/" $(TIMING_SIGNOFF)/report.json > $(TIMING_BAD)/other/report.json; \
	    ln -s $(abspath $(TIMING_SLOW_SPEF)) $(TIMING_BAD)/other/parasitics/
	@lines=$$(wc -l < $(TIMING_SLOW_SPEF)); \
	    head -n $$((lines / 2)) $(TIMING_SLOW_SPEF) | head -c -20 > $(TIMING_BAD)/cut/parasitics/$(notdir $(TIMING_SLOW_SPEF)); \
	    awk -v half=$$((lines / 2)) 'NR > half && $$1 == "*END" { print; exit } { print }' $(TIMING_SLOW_SPEF) \
	        > $(TIMING_BAD)/short/parasitics/$(notdir $(TIMING_SLOW_SPEF))
	@for spoil in "missing:want one slow_" "cut:failed to read" "short:lacks [0-9]* routed nets" \
	        "other:is not the DEF that"; do \
	    folder=$${spoil%%:*}; fault=$${spoil#*:}; \
	    echo "signoff-timing-bad: timing on $(TIMING_BAD)/$$folder"; \
	    if $(call timing_session,func,slow,$(TIMING_BAD)/$$folder) > $(TIMING_BAD)/$$folder.log 2>&1; then \
	        echo "signoff-timing-bad: the script passed the spoiled folder $$folder"; exit 1; \
	    fi; \
	    if grep "$$fault" $(TIMING_BAD)/$$folder.log; then \
	        echo "signoff-timing-bad: found '$$fault'"; \
	    else \
	        echo "signoff-timing-bad: missed '$$fault'"; exit 1; \
	    fi; \
	done

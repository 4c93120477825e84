# Timing ECO rounds on the routed base database

# The revision that the rounds build from the frozen base: eco, at
# 89.42 MHz, or eco93, the 93.31 MHz speed grade. Each has its own
# sign-off configuration, functional constraints and round files, and
# make builds one a call (make eco ECO_NAME=eco93).
ECO_NAME ?= eco
ECO_BASE ?= build/$(DESIGN)
ECO_BUILD ?= build/$(DESIGN)_$(ECO_NAME)
ECO_CONFIG ?= signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_LIMITS ?= signoff/$(DESIGN)_$(ECO_NAME).limits.toml
ECO_SDC ?= constraints/func_$(ECO_NAME).sdc
ECO_ROUND_DIR ?= eco/$(ECO_NAME)

# Rounds, one settings file each, run in the order of their numbers. With
# none, the revision is the base layout itself.
ECO_ROUND_LIST := $(shell ls $(ECO_ROUND_DIR)/round_[0-9]*.tcl 2>/dev/null | sed 's|.*/round_||; s|\.tcl$$||' | sort -n)
ECO_ROUNDS := $(lastword $(ECO_ROUND_LIST))

# Sign-off's parasitics of the base layout, which the first round reads;
# each later round reads those that sign-off extracts from the round before
ECO_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
ECO_SIGNOFF_JOBS ?= 4

ECO_SCRIPTS := eco/round.tcl eco/settings.tcl eco/setup.tcl eco/hold.tcl eco/finish.tcl \
	$(ECO_SDC) $(CONSTRAINTS) $(FLOW_COMMON) flow/netlist.tcl flow/clock.tcl \
	flow/settings/cts.tcl flow/settings/route.tcl flow/settings/global_route.tcl $(PNR_HOOKS)
ECO_LAST := $(if $(ECO_ROUND_LIST),$(ECO_BUILD)/round_$(ECO_ROUNDS),$(ECO_BASE))
ECO_LIBERTY = $(shell echo 'source flow/settings/common.tcl; puts [lindex $$slow_libs 0]' | tclsh)

eco_previous = $(shell echo $$(($(1) - 1)))
eco_start = $(if $(filter 1,$(1)),$(ECO_BASE)/final.odb,$(ECO_BUILD)/round_$(call eco_previous,$(1))/final.odb)
eco_parasitics = $(if $(filter 1,$(1)),$(ECO_PARASITICS),build/signoff/$(DESIGN)_$(ECO_NAME)_round_$(call eco_previous,$(1))/parasitics)

# One stage of round $(1) at corner $(2): script $(3), start $(4), parasitics $(5)
eco_stage = mkdir -p $(ECO_BUILD)/round_$(1)/logs && \
	FLOW_BUILD=$(ECO_BUILD)/round_$(1) ECO_ROUND=$(1) ECO_ROUND_FILE=$(ECO_ROUND_DIR)/round_$(1).tcl \
	ECO_SDC=$(ECO_SDC) ECO_FROM=$(4) ECO_PARASITICS=$(5) CORNER=$(2) \
	bash -o pipefail -c '$(PNR) eco/$(3).tcl 2>&1 | tee $(ECO_BUILD)/round_$(1)/logs/eco_$(3).log'

.PHONY: eco eco-rounds eco-bounds eco-bounds-bad eco-equivalence

eco: $(foreach name,final.odb final.def final.v final.gds final.png,$(ECO_BUILD)/$(name))

eco-rounds: $(foreach round,$(ECO_ROUND_LIST),$(ECO_BUILD)/round_$(round)/final.gds)

# Keep every round's outputs, which make would take for passing files
.SECONDARY: $(foreach round,$(ECO_ROUND_LIST),$(foreach name,odb def v gds png,$(ECO_BUILD)/round_$(round)/final.$(name)))

# The ECO revision is the last round's layout
$(ECO_BUILD)/final.%: $(ECO_LAST)/final.%
	mkdir -p $(ECO_BUILD) && cp $< $@

# Rounds: setup at the slow corner, hold at the fast one, then placement,
# routing and fill of what changed
.SECONDEXPANSION:
$(ECO_BUILD)/round_%/final.odb: $$(call eco_start,$$*) $$(call eco_parasitics,$$*)/slow_1p08V_125C.spef $(ECO_SCRIPTS) $(ECO_ROUND_DIR)/round_%.tcl
	$(call eco_stage,$*,slow,setup,$(call eco_start,$*),$(call eco_parasitics,$*))
	$(call eco_stage,$*,fast,hold,$(call eco_start,$*),$(call eco_parasitics,$*))
	$(call eco_stage,$*,slow,finish,$(call eco_start,$*),$(call eco_parasitics,$*))

$(ECO_BUILD)/round_%/final.def $(ECO_BUILD)/round_%/final.v: $(ECO_BUILD)/round_%/final.odb
	@test -f $@

# GDS and picture by the base flow's commands, on the round's folder. A
# sub-make with the round's folder would rebuild the whole base flow there,
# since make still remakes the prerequisites of a file given with -o.
$(ECO_BUILD)/round_%/final.gds: $(ECO_BUILD)/round_%/final.odb $(GDS_SCRIPTS)
	$(call stream_gds,$(ECO_BUILD)/round_$*)

$(ECO_BUILD)/round_%/final.png: $(ECO_BUILD)/round_%/final.def $(PICTURE_SCRIPTS)
	$(call draw_picture,$(ECO_BUILD)/round_$*)

$(ECO_PARASITICS)/%.spef:
	@echo "eco: $@ is missing; the first round reads the parasitics of the base layout's sign-off run"; exit 1

# Sign-off extracts the parasitics of a round for the next one
build/signoff/$(DESIGN)_$(ECO_NAME)_round_%/parasitics/slow_1p08V_125C.spef: $(ECO_BUILD)/round_%/final.gds
	signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD)/round_$* --only parasitics -j $(ECO_SIGNOFF_JOBS) \
	    --out build/signoff/$(DESIGN)_$(ECO_NAME)_round_$*

# Round 0: sign-off's timing of the routed base at the ECO clock, and the
# worst endpoints on its parasitics, which the first round's fixes are
# chosen from. Sign-off's verdict only informs here, since a miss is the
# rounds' work, but a run that writes no report stops the target.
ECO_ROUND_0 := build/signoff/$(DESIGN)_$(ECO_NAME)_round_0

.PHONY: eco-round-0
eco-round-0: $(ECO_BASE)/final.def
	-signoff run $(ECO_CONFIG) -D eco=$(ECO_BASE) --only slack -j $(ECO_SIGNOFF_JOBS) --out $(ECO_ROUND_0)
	test -s $(ECO_ROUND_0)/report.json
	mkdir -p $(ECO_BUILD)/round_0/logs
	$(foreach corner,slow fast,\
	    CORE_PERIOD=$(ECO_PERIOD) FLOW_BUILD=$(ECO_BUILD)/round_0 CORNER=$(corner) TIMING_MODE=func TIMING_READ=def \
	    TIMING_LAYOUT=$(ECO_BASE) TIMING_SIGNOFF=$(ECO_ROUND_0) PNR_HOOKS= \
	    bash -o pipefail -c 'openroad -exit -no_splash -threads $(THREADS) flow/signoff_timing.tcl 2>&1 | \
	    tee $(ECO_BUILD)/round_0/logs/signoff_timing_$(corner).log' && ) true

# Bounds of every round against the frozen base
eco_bounds = python3 -B scripts/eco_bounds.py --base $(ECO_BASE)/final.def --round $(1) \
	--liberty $(ECO_LIBERTY) --report $(2)

eco-bounds: $(foreach round,$(ECO_ROUND_LIST),$(ECO_BUILD)/round_$(round)/final.def) $(ECO_BUILD)/final.def scripts/eco_bounds.py
	@for round in $(ECO_ROUND_LIST); do \
	    folder=$(ECO_BUILD)/round_$$round; \
	    echo "eco-bounds: round $$round"; \
	    $(call eco_bounds,$$folder/final.def,$$folder/reports/eco_bounds.txt) || exit 1; \
	done
	@echo "eco-bounds: the ECO revision, $(if $(ECO_ROUND_LIST),round $(ECO_ROUNDS),no round)"
	@mkdir -p $(ECO_BUILD)/reports
	@$(call eco_bounds,$(ECO_BUILD)/final.def,$(ECO_BUILD)/reports/eco_bounds.txt)

# The bounds must fail on a copy of the base layout with 6% of its cells
# moved by one site and a clock buffer swapped for an inverter
ECO_BAD := $(ECO_BUILD)/bounds_bad
eco-bounds-bad: $(ECO_BASE)/final.def scripts/eco_bounds.py eco/spoil_def.py
	@mkdir -p $(ECO_BAD)
	python3 -B eco/spoil_def.py $(ECO_BASE)/final.def $(ECO_BAD)/spoiled.def --liberty $(ECO_LIBERTY) \
	    --moved-percent 6 --invert-clock-buffer
	@if $(call eco_bounds,$(ECO_BAD)/spoiled.def,$(ECO_BAD)/bounds.txt) > $(ECO_BAD)/bounds.log 2>&1; then \
	    cat $(ECO_BAD)/bounds.log; echo "eco-bounds-bad: the bounds passed a spoiled layout"; exit 1; \
	fi
	@for fault in "FAIL cells moved" "FAIL clock cell"; do \
	    if grep "$$fault" $(ECO_BAD)/bounds.log; then \
	        echo "eco-bounds-bad: found '$$fault'"; \
	    else \
	        cat $(ECO_BAD)/bounds.log; echo "eco-bounds-bad: missed '$$fault'"; exit 1; \
	    fi; \
	done

# Equivalence of every round's netlist with the frozen RTL; with no round,
# of the ECO revision's netlist
ECO_PROVEN := $(if $(ECO_ROUND_LIST),$(foreach round,$(ECO_ROUND_LIST),$(ECO_BUILD)/round_$(round)),$(ECO_BUILD))
eco-equivalence: $(foreach folder,$(ECO_PROVEN),$(folder)/final.v) $(ECO_BASE)/rtl.sha256 $(EQUIVALENCE_SOURCES)
	@for folder in $(ECO_PROVEN); do \
	    echo "eco-equivalence: $$folder"; \
	    mkdir -p $$folder/logs; \
	    bash -o pipefail -c "$(call prove_equal,$$folder/final.v,$(ECO_BASE),$$folder/equivalence,all) 2>&1 | \
	        tee $$folder/logs/equivalence.log" || exit 1; \
	done

# Reports of the finished ECO revision
#
# The base flow's final clock report and stage timing run on the ECO
# folder at both corners, and the clock report writes the SPEF files that
# the views copy. The ECO constraints are the functional ones with
# CORE_PERIOD set, so the scripts read them with that variable.
ECO_PERIOD := $(shell sed -n 's/^set ::env(CORE_PERIOD) \([0-9.]*\)$$/\1/p' $(ECO_SDC))
ECO_SPEF := $(foreach corner,slow fast,$(ECO_BUILD)/final_$(corner).spef)
ECO_FINAL_REPORTS := $(foreach corner,slow fast,\
	$(ECO_BUILD)/reports/final_clock_$(corner).txt $(ECO_BUILD)/reports/final_timing_$(corner)_$(ECO_PERIOD).txt)
ECO_REPORT_SCRIPTS := flow/report_clock.tcl flow/stage_timing.tcl flow/clock.tcl flow/netlist.tcl \
	flow/settings/cts.tcl flow/settings/floorplan.tcl flow/settings/place.tcl $(ECO_SDC) \
	$(CONSTRAINTS) $(FLOW_COMMON) $(PNR_HOOKS)

.PHONY: eco-final-reports eco-views

eco-final-reports: $(ECO_FINAL_REPORTS)

# The base flow's make functions take the folder from FLOW_BUILD. It is
# private here, so that the prerequisites keep their own folders.
$(ECO_SPEF) $(ECO_FINAL_REPORTS): private FLOW_BUILD := $(ECO_BUILD)

# Remove the SPEF of a failed clock report, so that no view reads it
$(ECO_SPEF): $(ECO_BUILD)/final_%.spef: $(ECO_BUILD)/final.def $(ECO_REPORT_SCRIPTS)
	@test -n "$(ECO_PERIOD)" || { echo "eco: no CORE_PERIOD in $(ECO_SDC)"; exit 1; }
	export CORE_PERIOD=$(ECO_PERIOD) && $(call final_clock_report,$*) || { rm -f $@; exit 1; }

$(ECO_BUILD)/reports/final_clock_%.txt: $(ECO_BUILD)/final_%.spef
	@test -f $@

$(ECO_BUILD)/reports/final_timing_%_$(ECO_PERIOD).txt: $(ECO_BUILD)/final.odb $(ECO_REPORT_SCRIPTS)
	$(call run_logged,CORNER=$* CORE_PERIOD=$(ECO_PERIOD) REPORT_STAGE=final REPORT_WIRES=extracted $(PNR) flow/stage_timing.tcl,final_timing_$*_$(ECO_PERIOD))

# Hand-off views of the ECO revision, by the base revision's rules. The
# check holds its functional constraints to the core_clk period of the
# revision's sign-off limits.
ECO_VIEW_PERIOD := $(shell sed -n '/^name = "core_clk"/,/^period_ns/ s/^period_ns = \([0-9.]*\)$$/\1/p' $(ECO_LIMITS))
ECO_VIEW_FILES := $(call view_files,$(ECO_BUILD))

$(eval $(call view_rules,$(ECO_BUILD),$(ECO_SDC)))

# Make the views after the finished layout's reports
$(ECO_VIEW_FILES): | $(ECO_FINAL_REPORTS)

# Build and check both revisions' views with make views
views: eco-views
views-bad: $(ECO_VIEW_FILES)

eco-views: $(ECO_VIEW_FILES) $(ECO_FINAL_REPORTS)
	@test -n "$(ECO_VIEW_PERIOD)" || { echo "eco: no core_clk period in $(ECO_LIMITS)"; exit 1; }
	$(call run_view,$(ECO_BUILD),$(call check_views,$(ECO_BUILD)/views,$(ECO_BUILD),$(ECO_VIEW_PERIOD)),check_views)

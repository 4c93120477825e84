# Timing ECO rounds on the routed base database

# The rounds change the routed base into one ECO stepping, a single
# layout that a chip bins at 89.42 MHz (revision eco) or at 93.31 MHz
# (revision eco93). They aim at the faster bin, so they read its
# constraints and sign-off configuration. Each revision has its own
# sign-off configuration, limits and functional constraints, and make
# takes the revision's round 0 and reports one a call
# (make eco-round-0 ECO_NAME=eco93).
ECO_NAME ?= eco
ECO_REVISIONS := eco eco93
ECO_BASE ?= build/$(DESIGN)
ECO_BUILD ?= build/$(DESIGN)_stepping
ECO_CONFIG ?= signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_LIMITS ?= signoff/$(DESIGN)_$(ECO_NAME).limits.toml
ECO_SDC ?= constraints/func_$(ECO_NAME).sdc
ECO_ROUND_DIR ?= eco/rounds
ECO_ROUND_CONFIG := signoff/$(DESIGN)_eco93.toml
ECO_ROUND_SDC := constraints/func_eco93.sdc

# Rounds, one settings file each, run in the order of their numbers. With
# none, the stepping is the base layout itself.
ECO_ROUND_LIST := $(shell ls $(ECO_ROUND_DIR)/round_[0-9]*.tcl 2>/dev/null | sed 's|.*/round_||; s|\.tcl$$||' | sort -n)
ECO_ROUNDS := $(lastword $(ECO_ROUND_LIST))

# Sign-off's parasitics of the base layout, which the first round reads;
# each later round reads those that sign-off extracts from the round before
ECO_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
ECO_SIGNOFF_JOBS ?= 4

ECO_SCRIPTS := eco/round.tcl eco/settings.tcl eco/setup.tcl eco/hold.tcl eco/finish.tcl \
	$(ECO_ROUND_SDC) $(CONSTRAINTS) $(FLOW_COMMON) flow/netlist.tcl flow/clock.tcl \
	flow/settings/cts.tcl flow/settings/route.tcl flow/settings/global_route.tcl $(PNR_HOOKS)
ECO_LAST := $(if $(ECO_ROUND_LIST),$(ECO_BUILD)/round_$(ECO_ROUNDS),$(ECO_BASE))
ECO_LIBERTY = $(shell echo 'source flow/settings/common.tcl; puts [lindex $$slow_libs 0]' | tclsh)

eco_previous = $(shell echo $$(($(1) - 1)))
eco_start = $(if $(filter 1,$(1)),$(ECO_BASE)/final.odb,$(ECO_BUILD)/round_$(call eco_previous,$(1))/final.odb)
eco_parasitics = $(if $(filter 1,$(1)),$(ECO_PARASITICS),build/signoff/$(DESIGN)_stepping_round_$(call eco_previous,$(1))/parasitics)

# One stage of round $(1) at corner $(2): script $(3), start $(4), parasitics $(5)
eco_stage = mkdir -p $(ECO_BUILD)/round_$(1)/logs && \
	FLOW_BUILD=$(ECO_BUILD)/round_$(1) ECO_ROUND=$(1) ECO_ROUND_FILE=$(ECO_ROUND_DIR)/round_$(1).tcl \
	ECO_SDC=$(ECO_ROUND_SDC) ECO_FROM=$(4) ECO_PARASITICS=$(5) CORNER=$(2) \
	bash -o pipefail -c '$(PNR) eco/$(3).tcl 2>&1 | tee $(ECO_BUILD)/round_$(1)/logs/eco_$(3).log'

.PHONY: eco eco-rounds eco-bounds eco-bounds-bad eco-equivalence

eco: $(foreach name,final.odb final.def final.v final.gds final.png,$(ECO_BUILD)/$(name))

eco-rounds: $(foreach round,$(ECO_ROUND_LIST),$(ECO_BUILD)/round_$(round)/final.gds)

# Keep every round's outputs, which make would take for passing files
.SECONDARY: $(foreach round,$(ECO_ROUND_LIST),$(foreach name,odb def v gds png,$(ECO_BUILD)/round_$(round)/final.$(name)))

# The stepping is the last round's layout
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
build/signoff/$(DESIGN)_stepping_round_%/parasitics/slow_1p08V_125C.spef: $(ECO_BUILD)/round_%/final.gds
	signoff run $(ECO_ROUND_CONFIG) -D eco=$(ECO_BUILD)/round_$* --only parasitics -j $(ECO_SIGNOFF_JOBS) \
	    --out build/signoff/$(DESIGN)_stepping_round_$*

# Round 0: sign-off's timing of the routed base at the revision's clock,
# and the worst endpoints on its parasitics, which the first round's fixes
# are chosen from. Sign-off's verdict only informs here, since a miss is
# the rounds' work, but a run that writes no report stops the target.
ECO_ROUND_0 := build/signoff/$(DESIGN)_$(ECO_NAME)_round_0
ECO_ROUND_0_BUILD := $(ECO_BUILD)/round_0_$(ECO_NAME)

# Every endpoint's functional slack at the revision's clock, at the slow
# and fast corners, into folder $(1): layout $(2), sign-off run $(3)
eco_endpoints = mkdir -p $(1)/logs && $(foreach corner,slow fast,\
	    CORE_PERIOD=$(ECO_PERIOD) FLOW_BUILD=$(1) CORNER=$(corner) TIMING_MODE=func TIMING_READ=def \
	    TIMING_LAYOUT=$(2) TIMING_SIGNOFF=$(3) PNR_HOOKS= \
	    bash -o pipefail -c 'openroad -exit -no_splash -threads $(THREADS) flow/signoff_timing.tcl 2>&1 | \
	    tee $(1)/logs/signoff_timing_$(corner).log' && ) true

.PHONY: eco-round-0 eco-endpoints
eco-round-0: $(ECO_BASE)/final.def
	-signoff run $(ECO_CONFIG) -D eco=$(ECO_BASE) --only slack -j $(ECO_SIGNOFF_JOBS) --out $(ECO_ROUND_0)
	test -s $(ECO_ROUND_0)/report.json
	$(call eco_endpoints,$(ECO_ROUND_0_BUILD),$(ECO_BASE),$(ECO_ROUND_0))

# The same endpoints on the stepping, on the parasitics of the revision's
# whole sign-off run, to set beside round 0's
ECO_SIGNOFF_RUN := build/signoff/$(DESIGN)_$(ECO_NAME)
eco-endpoints: $(ECO_BUILD)/final.def
	@test -s $(ECO_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef || \
	    { echo "eco: no parasitics in $(ECO_SIGNOFF_RUN), run the revision's sign-off first"; exit 1; }
	$(call eco_endpoints,$(ECO_BUILD)/endpoints_$(ECO_NAME),$(ECO_BUILD),$(ECO_SIGNOFF_RUN))

# Bounds of every round against the frozen base
eco_bounds = python3 -B scripts/eco_bounds.py --base $(ECO_BASE)/final.def --round $(1) \
	--liberty $(ECO_LIBERTY) --report $(2)

eco-bounds: $(foreach round,$(ECO_ROUND_LIST),$(ECO_BUILD)/round_$(round)/final.def) $(ECO_BUILD)/final.def scripts/eco_bounds.py
	@for round in $(ECO_ROUND_LIST); do \
	    folder=$(ECO_BUILD)/round_$$round; \
	    echo "eco-bounds: round $$round"; \
	    $(call eco_bounds,$$folder/final.def,$$folder/reports/eco_bounds.txt) || exit 1; \
	done
	@echo "eco-bounds: the ECO stepping, $(if $(ECO_ROUND_LIST),round $(ECO_ROUNDS),no round)"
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
# of the stepping's netlist
ECO_PROVEN := $(if $(ECO_ROUND_LIST),$(foreach round,$(ECO_ROUND_LIST),$(ECO_BUILD)/round_$(round)),$(ECO_BUILD))
eco-equivalence: $(foreach folder,$(ECO_PROVEN),$(folder)/final.v) $(ECO_BASE)/rtl.sha256 $(EQUIVALENCE_SOURCES)
	@for folder in $(ECO_PROVEN); do \
	    echo "eco-equivalence: $$folder"; \
	    mkdir -p $$folder/logs; \
	    bash -o pipefail -c "$(call prove_equal,$$folder/final.v,$(ECO_BASE),$$folder/equivalence,all) 2>&1 | \
	        tee $$folder/logs/equivalence.log" || exit 1; \
	done

# Reports of the finished stepping
#
# The base flow's final clock report runs on the stepping's folder at
# every corner and writes the SPEF files that the views copy, and the
# stage timing runs at the revision's clock at the slow and fast corners.
# Both read the base's functional constraints with CORE_PERIOD set, which
# is what each revision's own constraints do.
ECO_PERIOD = $(shell sed -n 's/^set ::env(CORE_PERIOD) \([0-9.]*\)$$/\1/p' $(ECO_SDC))
ECO_SPEF := $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/final_$(corner).spef)
ECO_CLOCK_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/reports/final_clock_$(corner).txt)
ECO_TIMING_REPORTS = $(foreach corner,slow fast,$(ECO_BUILD)/reports/final_timing_$(corner)_$(ECO_PERIOD).txt)
ECO_REPORT_SCRIPTS := flow/report_clock.tcl flow/stage_timing.tcl flow/clock.tcl flow/netlist.tcl \
	flow/settings/cts.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
	$(CONSTRAINTS) $(FLOW_COMMON) $(PNR_HOOKS)

# The clock reports and the layout views take the 89.42 MHz revision's
# constraints. Only the Liberty minimum_period depends on them, through
# the setup uncertainty, and the larger uncertainty of that revision gives
# the longer, safe figure for both bins.
ECO_VIEW_SDC := constraints/func_eco.sdc
ECO_VIEW_SDC_PERIOD := $(shell sed -n 's/^set ::env(CORE_PERIOD) \([0-9.]*\)$$/\1/p' $(ECO_VIEW_SDC))

.PHONY: eco-final-reports eco-views

eco-final-reports: $(ECO_CLOCK_REPORTS) $(ECO_TIMING_REPORTS)

# The base flow's make functions take the folder from FLOW_BUILD. It is
# private here, so that the prerequisites keep their own folders. A
# pattern rule's recipe still exports the global value, so the timing
# report names the folder on its command line too.
$(ECO_SPEF) $(ECO_CLOCK_REPORTS): private FLOW_BUILD := $(ECO_BUILD)
$(ECO_BUILD)/reports/final_timing_%.txt: private FLOW_BUILD := $(ECO_BUILD)

# Remove the SPEF of a failed clock report, so that no view reads it
$(ECO_SPEF): $(ECO_BUILD)/final_%.spef: $(ECO_BUILD)/final.def $(ECO_REPORT_SCRIPTS) $(ECO_VIEW_SDC)
	@test -n "$(ECO_VIEW_SDC_PERIOD)" || { echo "eco: no CORE_PERIOD in $(ECO_VIEW_SDC)"; exit 1; }
	export CORE_PERIOD=$(ECO_VIEW_SDC_PERIOD) && $(call final_clock_report,$*) || { rm -f $@; exit 1; }

$(ECO_CLOCK_REPORTS): $(ECO_BUILD)/reports/final_clock_%.txt: $(ECO_BUILD)/final_%.spef
	@test -f $@

$(ECO_BUILD)/reports/final_timing_%.txt: $(ECO_BUILD)/final.odb $(ECO_REPORT_SCRIPTS) $(ECO_SDC)
	@test -n "$(ECO_PERIOD)" || { echo "eco: no CORE_PERIOD in $(ECO_SDC)"; exit 1; }
	$(call run_logged,FLOW_BUILD=$(ECO_BUILD) CORNER=$(firstword $(subst _, ,$*)) CORE_PERIOD=$(ECO_PERIOD) REPORT_STAGE=final REPORT_WIRES=extracted \
	    $(PNR) flow/stage_timing.tcl,final_timing_$*)

# Hand-off views of the stepping: the layout's views once, and both
# revisions' constraints. The check holds each revision's functional
# constraints to the core_clk period of its sign-off limits.
limits_period = $(shell sed -n '/^name = "core_clk"/,/^period_ns/ s/^period_ns = \([0-9.]*\)$$/\1/p' signoff/$(DESIGN)_$(1).limits.toml)
eco_clock = core_clk $(call limits_period,$(1)) ns ($(if $(filter eco93,$(1)),93.31,89.42) MHz)
ECO_VIEW_STEMS := $(foreach revision,$(ECO_REVISIONS),$(DESIGN)_$(revision))
ECO_VIEW_CONSTRAINTS := $(foreach revision,$(ECO_REVISIONS),$(DESIGN)_$(revision)=$(call limits_period,$(revision)))
ECO_VIEW_FILES := $(call view_files,$(ECO_BUILD),$(ECO_VIEW_STEMS))
VIEW_LAYOUT_NAME_$(ECO_BUILD) := ECO stepping, $(if $(ECO_ROUNDS),the routed base after round $(ECO_ROUNDS),the routed base with no round)

$(eval $(call view_rules,$(ECO_BUILD),$(ECO_VIEW_SDC),$(call eco_clock,eco) or $(call eco_clock,eco93),; minimum_period at the 89.42 MHz setup uncertainty))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call view_constraint_rules,$(ECO_BUILD),$(DESIGN)_$(revision),constraints/func_$(revision).sdc,$(call eco_clock,$(revision)))))
$(eval $(call view_list_rule,$(ECO_BUILD),$(ECO_VIEW_STEMS)))

# Make the views after the finished layout's clock reports
$(ECO_VIEW_FILES): | $(ECO_CLOCK_REPORTS)

# Build and check both layouts' views with make views
views: eco-views

eco-views: $(ECO_VIEW_FILES)
	@for pair in $(ECO_VIEW_CONSTRAINTS); do \
	    case "$$pair" in *=) echo "eco: no core_clk period for $$pair in its limits"; exit 1;; esac; \
	done
	$(call run_view,$(ECO_BUILD),$(call check_views,$(ECO_BUILD)/views,$(ECO_BUILD),$(ECO_VIEW_CONSTRAINTS)),check_views)

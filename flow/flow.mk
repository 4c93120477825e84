# Synthesis and layout

include tools/tools.mk

DESIGN ?= vcat_deskew
FLOW_BUILD ?= build/$(DESIGN)
export FLOW_BUILD THREADS PNR_HOOKS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
export RTL_FILES RTL_INCLUDES

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
FLOW_COMMON := flow/common.tcl flow/settings/common.tcl $(PNR_HOOKS)
PLACE_PERIODS := 11.690 11.183

# Run a step with its output on the screen and in its log, and fail with it
run_logged = mkdir -p $(FLOW_BUILD)/logs && bash -o pipefail -c '$(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log'

.PHONY: synth floorplan power-grid scan-swap global-place scan-stitch place place-timing check-floorplan check-floorplan-bad
.PHONY: check-floorplan-final check-floorplan-final-bad
.PHONY: cts global-route route final clock-report clock-report-bad

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
power-grid: $(FLOW_BUILD)/2_power_grid.odb
scan-swap: $(FLOW_BUILD)/3_scan_swap.odb
global-place: $(FLOW_BUILD)/4_global_place.odb
scan-stitch: $(FLOW_BUILD)/5_scan_stitch.odb
place: $(FLOW_BUILD)/6_place.odb place-timing
place-timing: $(foreach period,$(PLACE_PERIODS),$(FLOW_BUILD)/reports/place_timing_$(period).txt)

$(FLOW_BUILD)/synth.v: design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/settings/common.tcl flow/settings/synthesis.tcl
	$(call run_logged,$(SYNTH) $(FLOW_BUILD),0_synth)

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/settings/floorplan.tcl $(FLOW_COMMON)
	$(call run_logged,$(PNR) flow/floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/2_power_grid.odb: $(FLOW_BUILD)/1_floorplan.odb flow/power_grid.tcl flow/settings/power_grid.tcl
	$(call run_logged,$(PNR) flow/power_grid.tcl,2_power_grid)

$(FLOW_BUILD)/3_scan_swap.odb: $(FLOW_BUILD)/2_power_grid.odb flow/scan_swap.tcl flow/settings/scan.tcl
	$(call run_logged,$(PNR) flow/scan_swap.tcl,3_scan_swap)

$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/3_scan_swap.odb flow/global_place.tcl flow/settings/place.tcl
	$(call run_logged,$(PNR) flow/global_place.tcl,4_global_place)

$(FLOW_BUILD)/5_scan_stitch.odb: $(FLOW_BUILD)/4_global_place.odb flow/scan_stitch.tcl flow/netlist.tcl flow/settings/scan.tcl
	$(call run_logged,$(PNR) flow/scan_stitch.tcl,5_scan_stitch)

$(FLOW_BUILD)/6_place.odb: $(FLOW_BUILD)/5_scan_stitch.odb flow/place.tcl flow/settings/place.tcl
	$(call run_logged,$(PNR) flow/place.tcl,6_place)

$(FLOW_BUILD)/6_place.def $(FLOW_BUILD)/6_place.v: $(FLOW_BUILD)/6_place.odb

$(FLOW_BUILD)/reports/place_timing_%.txt: $(FLOW_BUILD)/6_place.odb flow/report_timing.tcl
	$(call run_logged,REPORT_PERIOD=$* $(PNR) flow/report_timing.tcl,place_timing_$*)

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/6_place.odb
	$(call run_logged,CHECK_DB=$(FLOW_BUILD)/6_place.odb $(PNR) flow/check_floorplan.tcl,check_floorplan)

# The check must find each fault of a placed design spoiled on purpose
SPOILED_REPORT := $(FLOW_BUILD)/reports/check_floorplan_spoiled.txt
check-floorplan-bad: $(FLOW_BUILD)/6_place.odb
	$(call run_logged,$(PNR) tests/cases/floorplan_spoiled.tcl,floorplan_spoiled)
	@if CHECK_DB=$(FLOW_BUILD)/floorplan_spoiled.odb CHECK_REPORT=$(SPOILED_REPORT) \
	    $(PNR) flow/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_spoiled.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a spoiled floorplan"; exit 1; \
	fi
	@for fault in "stands in R90" "pp_valid lies on the 'right' edge" "stands in the halo of" "scan input of"; do \
	    if grep -q "$$fault" $(SPOILED_REPORT); then \
	        echo "check-floorplan-bad: found '$$fault'"; \
	    else \
	        echo "check-floorplan-bad: missed '$$fault'"; exit 1; \
	    fi; \
	done
	@$(call expect_floorplan_fault,$(FLOW_BUILD)/6_place.odb,placed,CHECK_MAX_CHAIN=1100 CHECK_CHAIN_BALANCE=0,over 1100;differ by 1 flops)

# Run the check with a bound that the layout must miss, and fail unless it
# reports each fault: $(1) database, $(2) name, $(3) bounds, $(4) faults
expect_floorplan_fault = \
	echo "check-floorplan-bad: $(1) against $(3)"; \
	if CHECK_DB=$(1) CHECK_STAGE=$(2) CHECK_REPORT=$(FLOW_BUILD)/reports/check_floorplan_bound_$(2).txt $(3) \
	    $(PNR) flow/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_bound_$(2).log 2>&1; then \
	    echo "check-floorplan-bad: the check passed $(1) against $(3)"; exit 1; \
	fi; \
	echo '$(4)' | tr ';' '\n' | { \
	    status=0; \
	    while read -r fault; do \
	        if grep -q "$$fault" $(FLOW_BUILD)/reports/check_floorplan_bound_$(2).txt; then \
	            echo "check-floorplan-bad: found '$$fault'"; \
	        else \
	            echo "check-floorplan-bad: missed '$$fault'"; status=1; \
	        fi; \
	    done; \
	    exit $$status; \
	}

# The finished layout: utilization measured on the routed cells
check-floorplan-final: $(FLOW_BUILD)/final.odb
	$(call run_logged,CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_STAGE=final CHECK_REPORT=$(FLOW_BUILD)/reports/check_floorplan_final.txt $(PNR) flow/check_floorplan.tcl,check_floorplan_final)

check-floorplan-final-bad: $(FLOW_BUILD)/final.odb
	@$(call expect_floorplan_fault,$(FLOW_BUILD)/final.odb,final,CHECK_UTILIZATION=0.60,want 60% within 1 point)

# Clock tree, routing and the finished layout
#
# The tree and global route stages run at the slow corner and then repair
# hold at the fast one, each corner in a session of its own; every stage
# reports timing at both

# Timing and clock reports of a stage: $(1) stage, $(2) wires
stage_reports = $(foreach corner,slow fast,\
	$(call run_logged,CORNER=$(corner) REPORT_STAGE=$(1) REPORT_WIRES=$(2) $(PNR) flow/stage_timing.tcl,$(1)_timing_$(corner)) && ) true
clock_report = $(call run_logged,CORNER=$(2) CLOCK_STAGE=$(1) CLOCK_WIRES=$(3) $(PNR) flow/report_clock.tcl,$(1)_clock_$(2))

# The finished layout's clock report runs in OpenROAD on the DEF, since
# the layout tool can't scale its extraction to the sign-off corners
final_clock_report = $(call run_logged,CORNER=$(1) CLOCK_STAGE=final CLOCK_WIRES=extracted PNR_HOOKS= openroad -exit -no_splash -threads $(THREADS) flow/report_clock.tcl,final_clock_$(1))

CTS_SCRIPTS := flow/cts.tcl flow/clock.tcl flow/netlist.tcl flow/settings/cts.tcl flow/settings/place.tcl $(FLOW_COMMON) $(PNR_HOOKS)
HOLD_SCRIPTS := flow/fast_hold.tcl flow/settings/cts.tcl

# The clock reports of the tree and the global routes read estimated
# wires and only inform; that of the finished layout stops the build
cts: $(FLOW_BUILD)/7_cts.odb
	$(call stage_reports,7_cts,placement)
	-$(call clock_report,7_cts,slow,placement)

global-route: $(FLOW_BUILD)/8_global_route.odb
	$(call stage_reports,8_global_route,global_routing)
	-$(call clock_report,8_global_route,slow,global_routing)

route: $(FLOW_BUILD)/9_route.odb
	$(call stage_reports,9_route,extracted)

final: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png
	$(call run_logged,ANTENNA_DEF=$(FLOW_BUILD)/final.def ANTENNA_REPORT=$(FLOW_BUILD)/reports/final_antennas.txt openroad -exit -no_splash flow/check_antennas.tcl,final_antennas)
	$(call stage_reports,final,extracted)
	$(call run_logged,CORNER=slow CORE_PERIOD=11.183 REPORT_STAGE=final REPORT_WIRES=extracted $(PNR) flow/stage_timing.tcl,final_timing_slow_11.183)
	$(call final_clock_report,slow)
	$(call final_clock_report,typ)
	$(call final_clock_report,fast)

$(FLOW_BUILD)/7_1_cts.odb: $(FLOW_BUILD)/6_place.odb $(CTS_SCRIPTS)
	$(call run_logged,CORNER=slow $(PNR) flow/cts.tcl,7_1_cts)

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/7_1_cts.odb $(HOLD_SCRIPTS)
	$(call run_logged,CORNER=fast HOLD_FROM=7_1_cts HOLD_TO=7_cts HOLD_WIRES=placement $(PNR) flow/fast_hold.tcl,7_2_cts_fast_hold)

$(FLOW_BUILD)/8_1_global_route.odb: $(FLOW_BUILD)/7_cts.odb flow/global_route.tcl flow/settings/global_route.tcl flow/settings/place.tcl flow/clock.tcl $(PNR_HOOKS)
	$(call run_logged,CORNER=slow $(PNR) flow/global_route.tcl,8_1_global_route)

$(FLOW_BUILD)/8_2_recover.odb: $(FLOW_BUILD)/8_1_global_route.odb flow/recover.tcl flow/settings/recover.tcl flow/settings/global_route.tcl $(CTS_SCRIPTS)
	$(call run_logged,CORNER=slow $(PNR) flow/recover.tcl,8_2_recover)

$(FLOW_BUILD)/8_global_route.odb: $(FLOW_BUILD)/8_2_recover.odb $(HOLD_SCRIPTS)
	$(call run_logged,CORNER=fast HOLD_FROM=8_2_recover HOLD_TO=8_global_route HOLD_WIRES=global_routing $(PNR) flow/fast_hold.tcl,8_3_global_route_fast_hold)

$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/8_global_route.odb flow/route.tcl flow/settings/route.tcl
	$(call run_logged,CORNER=slow $(PNR) flow/route.tcl,9_route)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/9_route.odb flow/final.tcl flow/settings/route.tcl
	$(call run_logged,CORNER=slow $(PNR) flow/final.tcl,10_final)

# The final stage writes its DEF and netlist with the database, so the
# views made from the DEF follow the database
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb
	@test -f $@

# GDS streamed from the DEF with the kit's cell and memory layouts, and a
# picture of the layout with every memory labelled: $(1) layout folder. The
# picture runs in the GUI on an offscreen display, since labels can't be
# added without the GUI.
PICTURE_WIDTH ?= 640
stream_gds = mkdir -p $(1)/logs && bash -o pipefail -c 'klayout -zz $$(tclsh flow/gds_inputs.tcl) -rd def_file=$(1)/final.def \
	-rd gds_file=$(1)/final.gds -r flow/stream_gds.py 2>&1 | tee $(1)/logs/10_gds.log'
draw_picture = mkdir -p $(1)/logs && bash -o pipefail -c 'QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/final.def PICTURE_FILE=$(1)/final.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -gui -exit -no_splash -threads $(THREADS) flow/picture.tcl 2>&1 | tee $(1)/logs/10_picture.log'
GDS_SCRIPTS := flow/stream_gds.py flow/gds_inputs.tcl
PICTURE_SCRIPTS := flow/picture.tcl flow/settings/common.tcl flow/settings/floorplan.tcl

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(GDS_SCRIPTS)
	$(call stream_gds,$(FLOW_BUILD))

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.def $(PICTURE_SCRIPTS)
	$(call draw_picture,$(FLOW_BUILD))

# The picture must stop on a memory that no pattern names: here the fourth
# write-state memory, renamed in a copy of the DEF
.PHONY: picture-bad
picture-bad: $(FLOW_BUILD)/final.def
	@mkdir -p $(FLOW_BUILD)/logs && sed 's/u_write_state_3\.u_macro/u_spare_3.u_macro/g' $< > $(FLOW_BUILD)/picture_bad.def
	@if QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/picture_bad.def PICTURE_FILE=$(FLOW_BUILD)/picture_bad.png \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -gui -exit -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(FLOW_BUILD)/logs/picture_bad.log 2>&1; then \
	    echo "picture-bad: the picture passed a memory without a label"; exit 1; \
	fi
	@grep 'memory u_spare_3.u_macro has 0 labels' $(FLOW_BUILD)/logs/picture_bad.log && \
	    echo "picture-bad: the picture stopped as it must"
	@rm -f $(FLOW_BUILD)/picture_bad.def

# Timing report of one stage after the tree, with every endpoint's slack:
# REPORT_STAGE, REPORT_WIRES (placement, global_routing or extracted) and
# REPORT_CORNER
REPORT_STAGE ?= 8_2_recover
REPORT_WIRES ?= global_routing
REPORT_CORNER ?= slow
.PHONY: stage-timing
stage-timing:
	$(call run_logged,CORNER=$(REPORT_CORNER) REPORT_STAGE=$(REPORT_STAGE) REPORT_WIRES=$(REPORT_WIRES) \
	    $(PNR) flow/stage_timing.tcl,$(REPORT_STAGE)_timing_$(REPORT_CORNER))

# Clock report of a stage before routing: CLOCK_STAGE, CLOCK_WIRES
# (placement or global_routing), CLOCK_CORNER
CLOCK_STAGE ?= 8_global_route
CLOCK_WIRES ?= global_routing
CLOCK_CORNER ?= slow
clock-report:
	$(call clock_report,$(CLOCK_STAGE),$(CLOCK_CORNER),$(CLOCK_WIRES))

# The clock report must fail on the finished layout held to a skew bound
# far under the tree's own
clock-report-bad: $(FLOW_BUILD)/final.odb
	@if CORNER=slow CLOCK_STAGE=final CLOCK_WIRES=extracted CLOCK_SKEW_LIMIT=0.05 PNR_HOOKS= \
	    CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_report_bad.txt \
	    openroad -exit -no_splash -threads $(THREADS) flow/report_clock.tcl > $(FLOW_BUILD)/logs/clock_report_bad.log 2>&1; then \
	    echo "clock-report-bad: the report passed a skew bound of 0.05 ns"; exit 1; \
	fi
	@grep 'FAIL skew' $(FLOW_BUILD)/logs/clock_report_bad.log && echo "clock-report-bad: the report failed as it must"

include tools/eqcheck.mk

# Hand-off views of the finished layout
#
# Each corner's timing view is written in a session of its own, with only
# that corner loaded, because with several loaded the fast view takes the
# slow clock-to-output. The views read the SPEF files that the final
# target's clock reports extract from the DEF at each corner. Every layout
# gets its views in its own folder by the rules of view_rules, and each
# revision of it its constraints by those of view_constraint_rules: the
# base here, and the ECO stepping and its two revisions in eco/eco.mk.
# Every text view opens with a header that names its layout, corner and
# clock, and a list of the views gives the same for each file, the GDS too.

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_LAYOUT_NAMES := .lef .gds .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef)
VIEW_SCRIPTS := flow/views.tcl flow/label_view.py $(CONSTRAINTS) $(FLOW_COMMON) $(PNR_HOOKS)

# Views of the layout in $(1), and the constraints of each revision stem
# in $(2)
view_files = $(foreach name,$(VIEW_LAYOUT_NAMES),$(1)/views/$(DESIGN)$(name)) \
	$(foreach stem,$(2),$(foreach mode,$(VIEW_MODES),$(1)/views/$(stem)_$(mode).sdc)) $(1)/views/$(DESIGN)_views.txt

# Check the views in $(1) against the layout in $(2), with the constraints
# $(3) given as stem=period
check_views = python3 flow/check_views.py $(1) --layout $(2) --design $(DESIGN) $(foreach pair,$(3),--constraints $(pair))

# Run a view step on the layout in $(1): command $(2), log $(3)
run_view = mkdir -p $(1)/logs && FLOW_BUILD=$(1) bash -o pipefail -c '$(2) 2>&1 | tee $(1)/logs/$(3).log'

# Stop on a SPEF file that an earlier layout left
fresh_spef = test $(1)/final_$(2).spef -nt $(1)/final.def || \
	{ echo "views: $(1)/final_$(2).spef is older than final.def, run make final first"; exit 1; }

# Label the view $(2) with its layout folder $(1), corner $(3) and clock
# $(4); $(5) is the file to copy, if it is not the view itself
label_view = python3 flow/label_view.py $(2) --layout $(1) --layout-name "$(VIEW_LAYOUT_NAME_$(1))" \
	--corner $(3) --clock "$(4)" $(if $(5),--copy-from $(5))

# Views of the layout in $(1) with the functional constraints $(2), for
# the clocks named in $(3), with the note $(4) on the timing views' clock
define view_rules
$(1)/views/$(DESIGN)_%.lib: $(1)/final.odb $(1)/final_%.spef $(2) $(VIEW_SCRIPTS)
	@$$(call fresh_spef,$(1),$$*)
	$$(call run_view,$(1),CORNER=$$* VIEW=timing VIEW_SDC=$(2) $$(PNR) flow/views.tcl,11_views_$$*)
	$$(call label_view,$(1),$$@,$$*,$(3)$(4))

# Abstract at the slow corner, where the port budgets are closed
$(1)/views/$(DESIGN).lef: $(1)/final.odb $(1)/final_slow.spef $(VIEW_SCRIPTS)
	@$$(call fresh_spef,$(1),slow)
	$$(call run_view,$(1),CORNER=slow VIEW=abstract VIEW_SDC=$(2) $$(PNR) flow/views.tcl,11_views_abstract)
	$$(call label_view,$(1),$$@,none,$(3))

# Layout, netlist and parasitics as the final stage left them
$(1)/views/$(DESIGN).gds: $(1)/final.gds
	mkdir -p $(1)/views && cp $$< $$@

$(1)/views/$(DESIGN).v: $(1)/final.v flow/label_view.py
	mkdir -p $(1)/views
	$$(call label_view,$(1),$$@,none,$(3),$$<)

$(1)/views/$(DESIGN)_%.spef: $(1)/final_%.spef flow/label_view.py
	mkdir -p $(1)/views
	$$(call label_view,$(1),$$@,$$*,$(3),$$<)
endef

# Constraints of the revision stem $(2) of the layout in $(1): functional
# constraints $(3) at core_clk clock $(4). Both modes are written at the
# slow corner, whose mean clock arrival sets the neighbor offset.
define view_constraint_rules
$(1)/views/$(2)_func.sdc: $(1)/final.odb $(1)/final_slow.spef $(3) $(VIEW_SCRIPTS)
	@$$(call fresh_spef,$(1),slow)
	$$(call run_view,$(1),CORNER=slow VIEW=constraints VIEW_MODE=func VIEW_STEM=$(2) VIEW_SDC=$(3) $$(PNR) flow/views.tcl,11_views_$(2)_func)
	$$(call label_view,$(1),$$@,slow,$(4))

$(1)/views/$(2)_shift.sdc: $(1)/final.odb $(1)/final_slow.spef $(VIEW_SCRIPTS)
	@$$(call fresh_spef,$(1),slow)
	$$(call run_view,$(1),CORNER=slow VIEW=constraints VIEW_MODE=shift VIEW_STEM=$(2) VIEW_SDC=constraints/shift.sdc $$(PNR) flow/views.tcl,11_views_$(2)_shift)
	$$(call label_view,$(1),$$@,slow,scan shift 40 ns on both clocks; the $(4) revision)
endef

# List of the views in $(1), with its layout, corner, clock and checksum
# for each file
define view_list_rule
$(1)/views/$(DESIGN)_views.txt: $(filter-out %_views.txt,$(call view_files,$(1),$(2))) flow/label_view.py
	python3 flow/label_view.py --list $$@ --layout $(1) --layout-name "$(VIEW_LAYOUT_NAME_$(1))" \
	    $(filter-out %_views.txt,$(call view_files,$(1),$(2)))
endef

.PHONY: views views-bad

# The base revision's core_clk period, which its functional constraints set
BASE_PERIOD := 11.690
VIEW_LAYOUT_NAME_$(FLOW_BUILD) := base, routed at core_clk 11.690 ns
BASE_CLOCK := core_clk 11.690 ns (85.54 MHz)

$(eval $(call view_rules,$(FLOW_BUILD),constraints/func.sdc,$(BASE_CLOCK)))
$(eval $(call view_constraint_rules,$(FLOW_BUILD),$(DESIGN),constraints/func.sdc,$(BASE_CLOCK)))
$(eval $(call view_list_rule,$(FLOW_BUILD),$(DESIGN)))

# eco/eco.mk adds the ECO stepping's views and their check to both targets
views: $(call view_files,$(FLOW_BUILD),$(DESIGN))
	$(call run_logged,$(call check_views,$(FLOW_BUILD)/views,$(FLOW_BUILD),$(DESIGN)=$(BASE_PERIOD)),check_views)

# The check must fail on views spoiled on purpose: a fast timing view that
# is the slow one, an abstract without the pin dm_valid, base views without
# the shift constraints, stepping views whose 93.31 MHz functional
# constraints are the 89.42 MHz revision's, and stepping views whose
# typical Liberty is the base's, labelled as written from the placed
# layout. The label matters when the stepping is the base itself, whose
# own views then name the same final.def.
VIEWS_BAD := $(FLOW_BUILD)/views_bad
VIEW_SPOILS := corner pin mode period layout
views-bad: $(call view_files,$(FLOW_BUILD),$(DESIGN)) $(ECO_VIEW_FILES) $(FLOW_BUILD)/6_place.def
	@rm -rf $(VIEWS_BAD) && mkdir -p $(foreach spoil,$(VIEW_SPOILS),$(VIEWS_BAD)/$(spoil))
	@for spoil in corner pin mode; do ln -s $(abspath $(call view_files,$(FLOW_BUILD),$(DESIGN))) $(VIEWS_BAD)/$$spoil/; done
	@for spoil in period layout; do ln -s $(abspath $(ECO_VIEW_FILES)) $(VIEWS_BAD)/$$spoil/; done
	@rm $(VIEWS_BAD)/corner/$(DESIGN)_fast.lib && cp $(FLOW_BUILD)/views/$(DESIGN)_slow.lib $(VIEWS_BAD)/corner/$(DESIGN)_fast.lib
	@rm $(VIEWS_BAD)/pin/$(DESIGN).lef && \
	    awk '$$1 == "PIN" && $$2 == "dm_valid" { skip = 1 } !skip; skip && $$1 == "END" && $$2 == "dm_valid" { skip = 0 }' \
	    $(FLOW_BUILD)/views/$(DESIGN).lef > $(VIEWS_BAD)/pin/$(DESIGN).lef
	@rm $(VIEWS_BAD)/mode/$(DESIGN)_shift.sdc
	@rm $(VIEWS_BAD)/period/$(DESIGN)_eco93_func.sdc && cp $(ECO_BUILD)/views/$(DESIGN)_eco_func.sdc $(VIEWS_BAD)/period/$(DESIGN)_eco93_func.sdc
	@rm $(VIEWS_BAD)/layout/$(DESIGN)_typ.lib && \
	    sed "s/final\.def md5 [0-9a-f]*/final.def md5 $$(md5sum < $(FLOW_BUILD)/6_place.def | cut -c1-32)/" \
	    $(FLOW_BUILD)/views/$(DESIGN)_typ.lib > $(VIEWS_BAD)/layout/$(DESIGN)_typ.lib
	@for spoil in "corner:$(FLOW_BUILD):$(DESIGN)=$(BASE_PERIOD):FAIL fast clock-to-output" \
	    "pin:$(FLOW_BUILD):$(DESIGN)=$(BASE_PERIOD):FAIL LEF has .* lacks dm_valid" \
	    "mode:$(FLOW_BUILD):$(DESIGN)=$(BASE_PERIOD):FAIL $(DESIGN)_shift.sdc exists" \
	    "period:$(ECO_BUILD):$(ECO_VIEW_CONSTRAINTS):FAIL $(DESIGN)_eco93_func.sdc sets core_clk to" \
	    "layout:$(ECO_BUILD):$(ECO_VIEW_CONSTRAINTS):FAIL $(DESIGN)_typ.lib header names layout"; do \
	    folder=$${spoil%%:*}; rest=$${spoil#*:}; layout=$${rest%%:*}; rest=$${rest#*:}; \
	    constraints=$${rest%%:*}; fault=$${rest#*:}; \
	    echo "views-bad: checking $(VIEWS_BAD)/$$folder against $$layout with $$constraints"; \
	    arguments=$$(for pair in $$constraints; do echo "--constraints $$pair"; done); \
	    if python3 flow/check_views.py $(VIEWS_BAD)/$$folder --layout $$layout --design $(DESIGN) $$arguments \
	        > $(VIEWS_BAD)/$$folder.log 2>&1; then \
	        echo "views-bad: the check passed the spoiled views in $$folder"; exit 1; \
	    fi; \
	    if grep "$$fault" $(VIEWS_BAD)/$$folder.log; then \
	        echo "views-bad: found '$$fault'"; \
	    else \
	        echo "views-bad: missed '$$fault'"; exit 1; \
	    fi; \
	done

# Synthesis and layout through placement

include tools/tools.mk

DESIGN ?= vcat_deskew
FLOW_BUILD ?= build/$(DESIGN)
export FLOW_BUILD THREADS PNR_HOOKS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
export RTL_FILES RTL_INCLUDES

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
FLOW_COMMON := flow/common.tcl flow/settings/common.tcl
PLACE_PERIODS := 11.690 11.183

# Run a step with its output on the screen and in its log, and fail with it
run_logged = mkdir -p $(FLOW_BUILD)/logs && bash -o pipefail -c '$(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log'

.PHONY: synth floorplan power-grid scan-swap global-place scan-stitch place place-timing check-floorplan check-floorplan-bad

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

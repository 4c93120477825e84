# Four-state reset and scan shift checks

include tools/xcheck.mk

CHECKS_BUILD := build/checks
KIT_LIBS = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad

xcheck xcheck-bad scan-shift scan-shift-bad: SHELL := /bin/bash

# Four-state reset check

XCHECK_MODELS = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_TB := tests/xcheck/xcheck_tb.sv
XCHECK_SEED ?= 1
XCHECK_FAULT := tests/faults/xcheck_dm_group_reset.patch
XCHECK_FAULT_SIGNAL := dm_group

# Run the check on a file list and keep the log: $(1) file list, $(2) folder
run_xcheck = mkdir -p $(2) && \
	echo "xcheck: four-state simulation of $(1) from X, log in $(2)/sim.log" && \
	started=$$SECONDS && \
	{ $(call xcheck_sim,$(1),$(XCHECK_MODELS),$(XCHECK_TB),xcheck_tb,$(XCHECK_SEED)) > $(2)/sim.log 2>&1; \
	  echo $$? > $(2)/status; } && \
	grep -iE '^xcheck:|error' $(2)/sim.log | head -n 40; \
	echo "xcheck: simulator exit $$(cat $(2)/status) after $$((SECONDS - started)) s"

# The check passes only with a clean exit and its own pass line
xcheck_passed = [ "$$(cat $(1)/status)" = 0 ] && grep -q 'XCHECK PASS' $(1)/sim.log && ! grep -q 'XCHECK FAIL' $(1)/sim.log

xcheck: $(XCHECK_TB) rtl/files.f
	@$(call run_xcheck,rtl/files.f,$(CHECKS_BUILD)/xcheck)
	@if $(call xcheck_passed,$(CHECKS_BUILD)/xcheck); then \
	    echo "xcheck: PASS"; \
	else \
	    echo "xcheck: FAIL, see $(CHECKS_BUILD)/xcheck/sim.log"; exit 1; \
	fi

# The check must fail on a copy of the RTL with a reset taken out
XCHECK_BAD := $(CHECKS_BUILD)/xcheck_bad
xcheck-bad: $(XCHECK_TB) $(XCHECK_FAULT) rtl/files.f
	@echo "xcheck-bad: applying $(XCHECK_FAULT) to a copy of rtl/ in $(XCHECK_BAD)"
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD) && cp -r rtl $(XCHECK_BAD)/rtl
	@patch -p1 -s -d $(XCHECK_BAD) < $(XCHECK_FAULT) || { echo "xcheck-bad: FAIL, the patch does not apply"; exit 1; }
	@sed 's|^rtl/|$(XCHECK_BAD)/rtl/|' rtl/files.f > $(XCHECK_BAD)/files.f
	@$(call run_xcheck,$(XCHECK_BAD)/files.f,$(XCHECK_BAD))
	@if $(call xcheck_passed,$(XCHECK_BAD)); then \
	    echo "xcheck-bad: FAIL, the check passed the patched RTL"; exit 1; \
	elif ! grep -q "xcheck: $(XCHECK_FAULT_SIGNAL) is unknown" $(XCHECK_BAD)/sim.log; then \
	    echo "xcheck-bad: FAIL, the check failed without naming $(XCHECK_FAULT_SIGNAL)"; exit 1; \
	else \
	    echo "xcheck-bad: PASS, the check failed on the patched RTL and named $(XCHECK_FAULT_SIGNAL)"; \
	fi

# Scan shift simulation of the placed netlist

SCAN_NETLIST ?= $(or $(FLOW_BUILD),build/vcat_deskew)/6_place.v
SCAN_REPORT ?= $(dir $(SCAN_NETLIST))reports/scan_chains.txt
SCAN_SEED ?= 1
SCAN_FAULT := tests/faults/scan_skip_flop.py
SCAN_FAULT_CHAIN := 8
SCAN_SOURCES := tests/scan/run_scan_shift.sh tests/scan/scan_chains.py tests/scan/scan_shift_tb.sv \
	tests/scan/sg13g2_slgcp_1.v tests/scan/sram_pins.v

scan-shift: $(SCAN_NETLIST) $(SCAN_SOURCES)
	@echo "scan-shift: shifting every chain of $(SCAN_NETLIST)"
	@if JOBS=4 bash tests/scan/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECKS_BUILD)/scan $(SCAN_SEED); then \
	    echo "scan-shift: PASS"; \
	else \
	    echo "scan-shift: FAIL, see $(CHECKS_BUILD)/scan"; exit 1; \
	fi

# The simulation must fail on a copy of the netlist whose chain skips a flop
SCAN_BAD := $(CHECKS_BUILD)/scan_bad
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_SOURCES) $(SCAN_FAULT)
	@mkdir -p $(SCAN_BAD)
	@echo "scan-shift-bad: writing a copy of $(SCAN_NETLIST) with a flop left out of chain $(SCAN_FAULT_CHAIN)"
	@python3 -B $(SCAN_FAULT) $(SCAN_NETLIST) $(SCAN_BAD)/6_place_skip.v --chain $(SCAN_FAULT_CHAIN) \
	    || { echo "scan-shift-bad: FAIL, the faulty copy could not be written"; exit 1; }
	@if JOBS=4 bash tests/scan/run_scan_shift.sh $(SCAN_BAD)/6_place_skip.v $(SCAN_REPORT) $(SCAN_BAD) $(SCAN_SEED); then \
	    echo "scan-shift-bad: FAIL, the simulation passed the faulty netlist"; exit 1; \
	elif ! grep -q "^scan: ERROR chain $(SCAN_FAULT_CHAIN) " $(SCAN_BAD)/sim.log; then \
	    echo "scan-shift-bad: FAIL, the simulation failed without naming chain $(SCAN_FAULT_CHAIN)"; exit 1; \
	else \
	    echo "scan-shift-bad: PASS, the simulation failed on chain $(SCAN_FAULT_CHAIN) of the faulty netlist"; \
	fi

# Long testbench cases outside CI

include tools/sim.mk

REGRESSION_BUILD := build/regression
REGRESSION_CASES := full_vc12 full_vc11 skew_vc12 skew_vc11 late_join_vc12
REGRESSION_TIMEOUT ?= 900
REGRESSION_SEED ?= 1
REGRESSION_PERIOD := 11.69
REGRESSION_SRAM = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REGRESSION_SOURCES = $(REGRESSION_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(REGRESSION_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(REGRESSION_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(REGRESSION_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tests/scan/sg13g2_slgcp_1.v $(shell cat rtl/files.f tb/files.f)

# The VC-11 full load checked against the VC-12 figure must fail
REGRESSION_BAD_CASE := full_vc11
REGRESSION_BAD_ARGS := +expect_payload=8568

.PHONY: regression regression-bad regression-build $(addprefix regression-case-,$(REGRESSION_CASES))

regression regression-bad regression-build $(addprefix regression-case-,$(REGRESSION_CASES)): SHELL := /bin/bash

regression-build: $(REGRESSION_BUILD)/obj/bench

$(REGRESSION_BUILD)/obj/bench: $(REGRESSION_SOURCES)
	@mkdir -p $(REGRESSION_BUILD)
	@echo "regression: building the testbench in $(REGRESSION_BUILD)/obj"
	@$(call sim_build,$(REGRESSION_BUILD)/obj,vcat_deskew_tb,$(REGRESSION_SOURCES)) > $(REGRESSION_BUILD)/build.log 2>&1 \
	    || { tail -n 20 $(REGRESSION_BUILD)/build.log; echo "regression: FAIL, the testbench did not build"; exit 1; }

# Run one case with a time-out and keep its log and exit status: $(1) case,
# $(2) folder, $(3) more plusargs. Progress lines go to the terminal as the
# case runs.
run_case = mkdir -p $(2) && rm -f $(2)/$(1).log $(2)/$(1).status && \
	echo "regression: $(1) started, log in $(2)/$(1).log" && \
	started=$$SECONDS && \
	{ timeout $(REGRESSION_TIMEOUT) $(REGRESSION_BUILD)/obj/bench $(call sim_seed,$(REGRESSION_SEED)) \
	    +test=$(1) +seed=$(REGRESSION_SEED) $(3) +period_ns=$(REGRESSION_PERIOD) 2>&1 | tee $(2)/$(1).log | \
	    grep --line-buffered -E 'reads|windows|payload bytes|boundary|new SQ|ERROR|BENCH' | sed -u 's/^/$(1): /'; \
	  echo $${PIPESTATUS[0]} > $(2)/$(1).status; } && \
	echo "regression: $(1) ended after $$((SECONDS - started)) s"

# Verdict of one case: PASS only with exit 0, a last BENCH line of BENCH PASS
# and no ERROR line; otherwise the reason
case_verdict = status=$$(cat $(2)/$(1).status 2>/dev/null); \
	last=$$(grep '^BENCH ' $(2)/$(1).log | tail -n 1); \
	if [ -z "$$status" ]; then echo "FAIL $(1): no exit status"; \
	elif [ "$$status" = 124 ]; then echo "FAIL $(1): timed out after $(REGRESSION_TIMEOUT) s"; \
	elif [ "$$status" != 0 ]; then echo "FAIL $(1): exit $$status ($${last:-no BENCH line})"; \
	elif [ -z "$$last" ]; then echo "FAIL $(1): no pass line"; \
	elif [ "$$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL\|^ERROR' $(2)/$(1).log; then echo "FAIL $(1): $$last"; \
	else echo "PASS $(1)"; fi

$(addprefix regression-case-,$(REGRESSION_CASES)): regression-case-%: $(REGRESSION_BUILD)/obj/bench
	@$(call run_case,$*,$(REGRESSION_BUILD),)

regression: $(addprefix regression-case-,$(REGRESSION_CASES))
	@failed=0; \
	for c in $(REGRESSION_CASES); do \
	    verdict=$$($(call case_verdict,$$c,$(REGRESSION_BUILD))); \
	    echo "regression: $$verdict"; \
	    grep -h '^FIGURE' $(REGRESSION_BUILD)/$$c.log | sed "s/^/regression: $$c /"; \
	    case "$$verdict" in PASS*) ;; *) failed=$$((failed + 1)); \
	        grep -h -m 12 '^ERROR' $(REGRESSION_BUILD)/$$c.log | sed "s/^/regression: $$c /";; esac; \
	done; \
	if [ $$failed -gt 0 ]; then echo "regression: FAIL, $$failed of $(words $(REGRESSION_CASES)) cases failed"; exit 1; fi; \
	echo "regression: PASS, $(words $(REGRESSION_CASES)) cases"

# The target's check must fail on a case run against a wrong expected figure
regression-bad: $(REGRESSION_BUILD)/obj/bench
	@echo "regression-bad: running $(REGRESSION_BAD_CASE) with $(REGRESSION_BAD_ARGS)"
	@$(call run_case,$(REGRESSION_BAD_CASE),$(REGRESSION_BUILD)/bad,$(REGRESSION_BAD_ARGS))
	@verdict=$$($(call case_verdict,$(REGRESSION_BAD_CASE),$(REGRESSION_BUILD)/bad)); \
	echo "regression-bad: the check gives $$verdict"; \
	case "$$verdict" in \
	    PASS*) echo "regression-bad: FAIL, the check passed a wrong expected figure"; exit 1;; \
	esac; \
	if ! grep -q 'delivered .* bytes, expected' $(REGRESSION_BUILD)/bad/$(REGRESSION_BAD_CASE).log; then \
	    echo "regression-bad: FAIL, the case failed without naming the throughput window"; exit 1; \
	fi; \
	echo "regression-bad: PASS, the check failed on the wrong expected figure"

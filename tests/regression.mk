# Long testbench cases outside CI

include tools/sim.mk

REGRESSION_BUILD := build/regression
REGRESSION_CASES := full_vc12 full_vc11 skew_vc12 skew_vc11 late_join_vc12 catch_up_pair_vc12 return_vc12 \
	return_vc11 return_path_vc12 return_path_vc11 join_35_vc11 provision_vc12 \
	first_crc_vc12 return_overlap_vc12 \
	mfi_zero_vc12 mfi_restart_vc12 lost_after_report_vc12 path_return_vc12 first_bad_string_vc12 \
	idle_shorter_vc12 add_shorter_vc12 lost_in_epoch_vc12 aligning_add_vc12 first_mfi_error_vc12 first_mfi_error_vc11 \
	fixed_realign_vc12 silent_member_vc12 reprovision_vc12 alarm_status_vc12 mailbox_edges \
	reference_earlier_vc12 burst_group_vc12 burst_members_vc12 first_k4_late_vc12 \
	delay_limit_vc12 delay_limit_vc11 full_burst_vc12 full_burst_vc11 limit_burst_vc12 limit_burst_vc11 \
	lost_latest_ok_vc12 lost_latest_ok_vc11 first_strings_bad_vc12 first_strings_bad_vc11 \
	silent_reenable_vc12 silent_real_frame_vc11 silent_first_vc12 silent_first_vc11 silent_long_disable_vc12 \
	lost_two_latest_vc12 lost_two_latest_vc11 shared_bank_limit_vc12 shared_bank_limit_vc11 \
	limit_catch_up_vc12 limit_catch_up_vc11 lost_reference_silent_vc12
REGRESSION_TIMEOUT ?= 900
REGRESSION_SEED ?= 1
REGRESSION_PERIOD := 11.69
REGRESSION_SEEDS := 1 2 3 4 5 6 7 8
REGRESSION_SEEDS_BUILD := build/regression_seeds
REGRESSION_SEEDS_LOGS ?= $(REGRESSION_SEEDS_BUILD)
REGRESSION_SEEDS_ARGS ?=
REGRESSION_SEED_RUNS := $(foreach s,$(REGRESSION_SEEDS),$(addprefix regression-seed-$(s)-,$(REGRESSION_CASES)))
REGRESSION_PROBE_BUILD := build/regression_probe
REGRESSION_PROBE_LOGS ?= $(REGRESSION_PROBE_BUILD)
REGRESSION_PROBE_ARGS ?=
REGRESSION_PROBE_SOURCES := tests/probe/catch_up_probe.sv
REGRESSION_PROBE_RUNS := $(foreach s,$(REGRESSION_SEEDS),$(addprefix regression-probe-$(s)-,$(REGRESSION_CASES)))
REGRESSION_SRAM = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REGRESSION_SOURCES = $(REGRESSION_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(REGRESSION_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(REGRESSION_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(REGRESSION_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tests/scan/sg13g2_slgcp_1.v $(shell cat rtl/files.f tb/files.f) $(REGRESSION_CHECKS)

# Checkers bound into the design in every regression build, outside the
# sign-off bench, which does not reach inside the design
REGRESSION_CHECKS := tests/checks/lost_read_check.sv

# The VC-11 full load checked against the VC-12 figure must fail
REGRESSION_BAD_CASE := full_vc11
REGRESSION_BAD_ARGS := +expect_payload=8568

# The same case listed as a miss and killed as a crash must fail
REGRESSION_CRASH := $(REGRESSION_BUILD)/crash
REGRESSION_CRASH_RUNNER := timeout --preserve-status -s SEGV 20

# Command in front of the bench binary, empty but for the crash check
REGRESSION_RUNNER ?=

.PHONY: regression regression-bad regression-check-bad regression-build regression-seeds regression-probe \
	$(addprefix regression-case-,$(REGRESSION_CASES)) $(REGRESSION_SEED_RUNS) $(REGRESSION_PROBE_RUNS)

regression regression-bad regression-check-bad regression-build regression-seeds regression-probe \
	$(addprefix regression-case-,$(REGRESSION_CASES)) $(REGRESSION_SEED_RUNS) $(REGRESSION_PROBE_RUNS): SHELL := /bin/bash

regression-build: $(REGRESSION_BUILD)/obj/bench

# Build one bench binary and keep its log: $(1) folder, $(2) sources
build_bench = mkdir -p $(1) && \
	echo "regression: building the testbench in $(1)/obj" && \
	{ $(call sim_build,$(1)/obj,vcat_deskew_tb,$(2)) > $(1)/build.log 2>&1 \
	    || { tail -n 20 $(1)/build.log; echo "regression: FAIL, the testbench did not build"; exit 1; }; }

$(REGRESSION_BUILD)/obj/bench $(REGRESSION_SEEDS_BUILD)/obj/bench: $(REGRESSION_SOURCES)
	@$(call build_bench,$(patsubst %/obj/bench,%,$@),$(REGRESSION_SOURCES))

# Run one case with a time-out and keep its log and exit status: $(1) case,
# $(2) folder, $(3) more plusargs, $(4) seed and $(5) build folder when they
# differ from REGRESSION_SEED and REGRESSION_BUILD. Progress lines go to the
# terminal as the case runs.
run_case = mkdir -p $(2) && rm -f $(2)/$(1).log $(2)/$(1).status && \
	echo "regression: $(1)$(if $(4), seed $(4)) started, log in $(2)/$(1).log" && \
	started=$$SECONDS && \
	{ timeout $(REGRESSION_TIMEOUT) $(REGRESSION_RUNNER) $(or $(5),$(REGRESSION_BUILD))/obj/bench $(call sim_seed,$(or $(4),$(REGRESSION_SEED))) \
	    +test=$(1) +seed=$(or $(4),$(REGRESSION_SEED)) $(3) +period_ns=$(REGRESSION_PERIOD) 2>&1 | tee $(2)/$(1).log | \
	    grep --line-buffered -E 'reads|windows|payload bytes|boundary|new SQ|ERROR|BENCH' | sed -u 's/^/$(1)$(if $(4), seed $(4)): /'; \
	  echo $${PIPESTATUS[0]} > $(2)/$(1).status; } && \
	echo "regression: $(1)$(if $(4), seed $(4)) ended after $$((SECONDS - started)) s"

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

# Misses of the engine: the rows of key regression in signoff/pending, one
# for each case and seed, with the run's first ERROR line
REGRESSION_MISS_LIST ?= signoff/pending

# Judge the runs against the listed misses: $(1) name, $(2) seeds, $(3) log
# folder with {seed} where each seed has its own
judge_runs = REGRESSION_TIMEOUT=$(REGRESSION_TIMEOUT) REGRESSION_SEEDS="$(REGRESSION_SEEDS)" \
	bash scripts/judge_regression.sh $(1) $(REGRESSION_MISS_LIST) "$(2)" $(3) $(REGRESSION_CASES)

$(addprefix regression-case-,$(REGRESSION_CASES)): regression-case-%: $(REGRESSION_BUILD)/obj/bench
	@$(call run_case,$*,$(REGRESSION_BUILD),)

regression: $(addprefix regression-case-,$(REGRESSION_CASES))
	@$(call judge_runs,regression,$(REGRESSION_SEED),$(REGRESSION_BUILD))

# The target's check must fail on a case run against a wrong expected figure,
# and the judgement on a listed run that crashes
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
	echo "regression-bad: the check failed on the wrong expected figure"
	@echo "regression-bad: running $(REGRESSION_BAD_CASE), listed as a miss, killed after 20 s"
	@mkdir -p $(REGRESSION_CRASH) && \
	echo "regression  $(REGRESSION_BAD_CASE) seed 1: a listed run that crashes; first error: ERROR cycle 1: no such error" \
	    > $(REGRESSION_CRASH)/misses
	@$(MAKE) --no-print-directory REGRESSION_RUNNER="$(REGRESSION_CRASH_RUNNER)" regression-crash-run
	@REGRESSION_SEEDS=1 bash scripts/judge_regression.sh regression-bad $(REGRESSION_CRASH)/misses 1 \
	    $(REGRESSION_CRASH) $(REGRESSION_BAD_CASE) > $(REGRESSION_CRASH)/judge.log; \
	status=$$?; cat $(REGRESSION_CRASH)/judge.log; \
	if [ $$status = 0 ] || grep -q ': OPEN,' $(REGRESSION_CRASH)/judge.log; then \
	    echo "regression-bad: FAIL, the judgement let a listed run that crashed pass"; exit 1; \
	fi; \
	if ! grep -q "FAIL $(REGRESSION_BAD_CASE): listed as a miss, but it ended as exit 139" $(REGRESSION_CRASH)/judge.log; then \
	    echo "regression-bad: FAIL, the judgement failed the crashed run without naming its exit"; exit 1; \
	fi; \
	echo "regression-bad: PASS, the check failed on the wrong expected figure and on the listed run that crashed"

.PHONY: regression-crash-run
regression-crash-run: SHELL := /bin/bash
regression-crash-run: $(REGRESSION_BUILD)/obj/bench
	@$(call run_case,$(REGRESSION_BAD_CASE),$(REGRESSION_CRASH),)

# The lost-read checker must fail on a copy of the RTL whose controller keeps a
# member that lost its alignment after its report in the pending list
CHECK_BAD_BUILD := build/regression_check_bad
CHECK_BAD_FAULT := tests/faults/lost_member_kept.patch
CHECK_BAD_CASE := lost_in_epoch_vc12
CHECK_BAD_SOURCES = $(subst rtl/,$(CHECK_BAD_BUILD)/rtl/,$(REGRESSION_SOURCES))

regression-check-bad: $(REGRESSION_SOURCES) $(CHECK_BAD_FAULT)
	@echo "regression-check-bad: applying $(CHECK_BAD_FAULT) to a copy of rtl/ in $(CHECK_BAD_BUILD)"
	@rm -rf $(CHECK_BAD_BUILD) && mkdir -p $(CHECK_BAD_BUILD) && cp -r rtl $(CHECK_BAD_BUILD)/rtl
	@patch -p1 -s -d $(CHECK_BAD_BUILD) < $(CHECK_BAD_FAULT) || { echo "regression-check-bad: FAIL, the patch does not apply"; exit 1; }
	@$(call build_bench,$(CHECK_BAD_BUILD),$(CHECK_BAD_SOURCES))
	@$(call run_case,$(CHECK_BAD_CASE),$(CHECK_BAD_BUILD),,,$(CHECK_BAD_BUILD))
	@verdict=$$($(call case_verdict,$(CHECK_BAD_CASE),$(CHECK_BAD_BUILD))); \
	echo "regression-check-bad: the case gives $$verdict"; \
	case "$$verdict" in \
	    PASS*) echo "regression-check-bad: FAIL, the case passed the patched RTL"; exit 1;; \
	esac; \
	first=$$(grep -m 1 -E 'lost_read_check: read of member|^ERROR|BENCH FAIL' $(CHECK_BAD_BUILD)/$(CHECK_BAD_CASE).log); \
	echo "regression-check-bad: first error: $$first"; \
	case "$$first" in \
	    *"lost_read_check: read of member"*) echo "regression-check-bad: PASS, the checker failed the patched RTL first";; \
	    *) echo "regression-check-bad: FAIL, the checker did not report the read before the bench's own checks"; exit 1;; \
	esac

# The GROUP_CONFIG check of the sign-off run vc12 must be the first to fail on
# a copy of the RTL whose controller writes a group's configuration on a read
# and on a write to an index past NUM_GROUPS. The run must end with its own
# BENCH FAIL line (the watchdog's included), so a crash or a time-out fails the
# target.
BENCH_BAD_BUILD := build/bench_check_bad
BENCH_BAD_FAULT := tests/faults/group_config_any_command.patch
BENCH_BAD_CASE := vc12
BENCH_BAD_SOURCES = $(subst rtl/,$(BENCH_BAD_BUILD)/rtl/,$(REGRESSION_SOURCES))
BENCH_BAD_ERROR := ^ERROR cycle [0-9]+: GROUP_CONFIG of group [0-9]+(, read [12] of 2 with MB_WDATA| after a write of)

.PHONY: bench-check-bad
bench-check-bad: SHELL := /bin/bash
bench-check-bad: $(REGRESSION_SOURCES) $(BENCH_BAD_FAULT)
	@echo "bench-check-bad: applying $(BENCH_BAD_FAULT) to a copy of rtl/ in $(BENCH_BAD_BUILD)"
	@rm -rf $(BENCH_BAD_BUILD) && mkdir -p $(BENCH_BAD_BUILD) && cp -r rtl $(BENCH_BAD_BUILD)/rtl
	@patch -p1 -s -d $(BENCH_BAD_BUILD) < $(BENCH_BAD_FAULT) || { echo "bench-check-bad: FAIL, the patch does not apply"; exit 1; }
	@$(call build_bench,$(BENCH_BAD_BUILD),$(BENCH_BAD_SOURCES))
	@$(call run_case,$(BENCH_BAD_CASE),$(BENCH_BAD_BUILD),,,$(BENCH_BAD_BUILD))
	@verdict=$$($(call case_verdict,$(BENCH_BAD_CASE),$(BENCH_BAD_BUILD))); \
	echo "bench-check-bad: the run gives $$verdict"; \
	case "$$verdict" in \
	    PASS*) echo "bench-check-bad: FAIL, the run passed the patched RTL"; exit 1;; \
	    *"no exit status"*|*"timed out"*|*": exit "*|*"no pass line"*) echo "bench-check-bad: FAIL, the run did not end with its own verdict"; exit 1;; \
	esac; \
	last=$$(grep '^BENCH ' $(BENCH_BAD_BUILD)/$(BENCH_BAD_CASE).log | tail -n 1); \
	case "$$last" in \
	    "BENCH FAIL "*) ;; \
	    *) echo "bench-check-bad: FAIL, the run ended with $${last:-no BENCH line}"; exit 1;; \
	esac; \
	first=$$(grep -m 1 '^ERROR' $(BENCH_BAD_BUILD)/$(BENCH_BAD_CASE).log); \
	echo "bench-check-bad: first error: $$first"; \
	if grep -qE '$(BENCH_BAD_ERROR)' <<< "$$first"; then \
	    echo "bench-check-bad: PASS, the GROUP_CONFIG check failed the patched RTL first"; \
	else \
	    echo "bench-check-bad: FAIL, the GROUP_CONFIG check was not the first to fail"; exit 1; \
	fi

# Cases of a bench built for 48 groups, in a folder of its own, with the
# verdict of make regression
REGRESSION_48_BUILD := build/regression_48
REGRESSION_48_CASES := full_48_vc11

.PHONY: regression-48 $(addprefix regression-48-case-,$(REGRESSION_48_CASES))

regression-48 $(addprefix regression-48-case-,$(REGRESSION_48_CASES)): SHELL := /bin/bash

# The sign-off bench instantiates the design with its default parameters, so
# this build compiles a copy of the bench that sets the group count
REGRESSION_48_BENCH := $(REGRESSION_48_BUILD)/vcat_deskew_tb.sv

$(REGRESSION_48_BENCH): tb/vcat_deskew_tb.sv
	@mkdir -p $(REGRESSION_48_BUILD)
	@sed 's/^  vcat_deskew dut (/  vcat_deskew #(.NUM_GROUPS(NUM_GROUPS)) dut (/' $< > $@
	@grep -q 'vcat_deskew #(.NUM_GROUPS(NUM_GROUPS)) dut (' $@ || \
	    { echo "regression-48: FAIL, the bench copy does not set the group count"; exit 1; }

$(REGRESSION_48_BUILD)/obj/bench: $(REGRESSION_SOURCES) $(REGRESSION_48_BENCH)
	@$(call build_bench,$(REGRESSION_48_BUILD),$(call sim_define,BENCH_NUM_GROUPS=48) \
	    $(subst tb/vcat_deskew_tb.sv,$(REGRESSION_48_BENCH),$(REGRESSION_SOURCES)))

$(addprefix regression-48-case-,$(REGRESSION_48_CASES)): regression-48-case-%: $(REGRESSION_48_BUILD)/obj/bench
	@$(call run_case,$*,$(REGRESSION_48_BUILD),,,$(REGRESSION_48_BUILD))

regression-48: $(addprefix regression-48-case-,$(REGRESSION_48_CASES))
	@failed=0; \
	for c in $(REGRESSION_48_CASES); do \
	    verdict=$$($(call case_verdict,$$c,$(REGRESSION_48_BUILD))); \
	    echo "regression-48 $$verdict"; \
	    case "$$verdict" in \
	        PASS*) ;; \
	        *) failed=$$((failed + 1)); grep -h -m 12 '^ERROR' $(REGRESSION_48_BUILD)/$$c.log | sed "s/^/regression-48 $$c /";; \
	    esac; \
	done; \
	if [ $$failed -gt 0 ]; then echo "regression-48: FAIL, $$failed failed"; exit 1; fi; \
	echo "regression-48: PASS, every case passed"

# Run every case from every seed, each seed in its own folder
$(REGRESSION_SEED_RUNS): regression-seed-%: $(REGRESSION_SEEDS_BUILD)/obj/bench
	@$(call run_case,$(word 2,$(subst -, ,$*)),$(REGRESSION_SEEDS_LOGS)/seed_$(word 1,$(subst -, ,$*)),$(REGRESSION_SEEDS_ARGS),$(word 1,$(subst -, ,$*)),$(REGRESSION_SEEDS_BUILD))

regression-seeds: $(REGRESSION_SEED_RUNS)
	@$(call judge_runs,regression-seeds,$(REGRESSION_SEEDS),$(REGRESSION_SEEDS_LOGS)/seed_{seed})

# Count the catch-up branch of group_state in a separate build that binds a probe into it
$(REGRESSION_PROBE_BUILD)/obj/bench: $(REGRESSION_SOURCES) $(REGRESSION_PROBE_SOURCES)
	@$(call build_bench,$(REGRESSION_PROBE_BUILD),$(REGRESSION_SOURCES) $(REGRESSION_PROBE_SOURCES))

$(REGRESSION_PROBE_RUNS): regression-probe-%: $(REGRESSION_PROBE_BUILD)/obj/bench
	@$(call run_case,$(word 2,$(subst -, ,$*)),$(REGRESSION_PROBE_LOGS)/seed_$(word 1,$(subst -, ,$*)),$(REGRESSION_PROBE_ARGS),$(word 1,$(subst -, ,$*)),$(REGRESSION_PROBE_BUILD))

# A run without the probe's totals cannot decide, so it fails
regression-probe: $(REGRESSION_PROBE_RUNS)
	@missing=0; \
	for s in $(REGRESSION_SEEDS); do \
	    for c in $(REGRESSION_CASES); do \
	        folder=$(REGRESSION_PROBE_LOGS)/seed_$$s; \
	        verdict=$$($(call case_verdict,$$c,$$folder)); \
	        totals=$$(grep -h '^PROBE total:' $$folder/$$c.log | tail -n 1); \
	        echo "regression-probe: seed $$s $$c $${totals:-PROBE no totals}, $${verdict%%:*}"; \
	        grep -h '^PROBE group' $$folder/$$c.log | sed "s/^/regression-probe: seed $$s $$c /"; \
	        [ -n "$$totals" ] || missing=$$((missing + 1)); \
	    done; \
	done; \
	if [ $$missing -gt 0 ]; then echo "regression-probe: FAIL, $$missing runs gave no probe totals"; exit 1; fi; \
	echo "regression-probe: every run gave its probe totals"

# Coverage and mutants of the sign-off runs with the regression cases from the
# default seed as a second bench. The mutant check needs every run to pass
# with no mutant on.
REGRESSION_COVERAGE_CONFIG := signoff/vcat_deskew_regression.toml

.PHONY: regression-coverage
regression-coverage:
	@for c in $(REGRESSION_CASES); do \
	    grep -q "\"+test=$$c\"" $(REGRESSION_COVERAGE_CONFIG) || \
	        { echo "regression-coverage: FAIL, case $$c is not in $(REGRESSION_COVERAGE_CONFIG)"; exit 1; }; \
	done
	signoff run $(REGRESSION_COVERAGE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/regression_coverage

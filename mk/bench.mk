# Top-level testbench runs with Verilator

BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/dmc_tb
BENCH_PERIOD_NS := 1.25

# Standing runs. A run is +test=NAME unless BENCH_TEST_NAME names its test.
# Sign-off takes at most twelve runs, so design.json and designs/*.json list
# BENCH_SIGNOFF_RUNS only, and the runs of BENCH_EXTRA_RUNS enter sign-off's
# coverage and mutant checks as the [[extra_bench]] of signoff/*.toml.
BENCH_SIGNOFF_RUNS := workload latency slots mode hazard refresh table errors reset_core reset_cfg reset_both random
BENCH_EXTRA_RUNS := random49
BENCH_RUNS := $(BENCH_SIGNOFF_RUNS) $(BENCH_EXTRA_RUNS)
BENCH_ARGS_reset_both := +seed=5
BENCH_ARGS_random := +seed=1
BENCH_TEST_random49 := random
BENCH_ARGS_random49 := +seed=49
bench_plusargs = +test=$(or $(BENCH_TEST_$(1)),$(1))$(if $(BENCH_ARGS_$(1)), $(BENCH_ARGS_$(1)))

BENCH_RTL := rtl/common/dmc_pkg.sv $(filter-out rtl/common/dmc_pkg.sv,$(wildcard rtl/common/*.sv)) \
  rtl/macros/fakeregfile_64x64.sv $(wildcard rtl/port/*.sv rtl/sched/*.sv rtl/top/*.sv)
BENCH_SOURCES := $(BENCH_RTL) tb/models/ICGx2_ASAP7_75t_L.sv $(sort $(wildcard tb/*.sv))

.PHONY: bench bench-build bench-runs-check

$(BENCH_BIN): $(BENCH_SOURCES) $(wildcard tb/*.svh)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 3 --build-jobs 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dmc_tb -Itb --Mdir $(BENCH_DIR)/obj -o dmc_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BIN)

# run one standing run into its log and print its verdict, time and figures
define bench_one
t0=$$(date +%s.%N); \
$(BENCH_BIN) $(call bench_plusargs,$(1)) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(1).log 2>&1; \
t1=$$(date +%s.%N); \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$(1).log | tail -1); \
[ "$$verdict" = "BENCH PASS" ] || failed=1; \
printf '%-12s %-11s %5.1f s  %s\n' $(1) "$${verdict:-NO VERDICT}" $$(echo "$$t1 - $$t0" | bc) \
  "$$(grep -E '^FIGURE (dfi|read|reserved)' $(BENCH_DIR)/$(1).log | cut -d' ' -f2- | tr '\n' ' ')";
endef

# every standing run one after another, with a summary of verdicts and figures
bench: $(BENCH_BIN)
	@failed=0; start=$$(date +%s.%N); \
	echo "bench: $(words $(BENCH_RUNS)) runs at commit $$(git describe --always --dirty --abbrev=7)"; \
	$(foreach run,$(BENCH_RUNS),$(call bench_one,$(run))) \
	end=$$(date +%s.%N); echo "total $$(echo "$$end - $$start" | bc) s"; exit $$failed

bench-%: $(BENCH_BIN) FORCE
	$(BENCH_BIN) $(call bench_plusargs,$*) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/$*.log
FORCE:

# the sign-off lists of runs against BENCH_SIGNOFF_RUNS and BENCH_EXTRA_RUNS
bench-runs-check:
	python3 scripts/bench_runs_check.py \
	  --signoff $(foreach run,$(BENCH_SIGNOFF_RUNS),"$(call bench_plusargs,$(run))") \
	  --extra $(foreach run,$(BENCH_EXTRA_RUNS),"$(call bench_plusargs,$(run))")

# Seed sweeps outside the standing runs, three runs at a time. The target
# fails when any seed fails or leaves no verdict.
BENCH_SWEEPS := random:1-80 table:1-40 slots:1-30
BENCH_SWEEP_JOBS := 3
.PHONY: bench-sweep
bench-sweep: $(BENCH_BIN)
	python3 scripts/bench_sweep.py --bench $(BENCH_BIN) --out $(BENCH_DIR)/sweep --jobs $(BENCH_SWEEP_JOBS) \
	  --period-ns $(BENCH_PERIOD_NS) $(BENCH_SWEEPS)

# Top-level testbench runs with Verilator

BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/dmc_tb
BENCH_RUNS := workload latency slots mode hazard refresh table errors reset_core reset_cfg reset_both random
BENCH_ARGS_reset_both := +seed=5
BENCH_ARGS_random := +seed=1
BENCH_PERIOD_NS := 1.25
BENCH_RTL := rtl/common/dmc_pkg.sv $(filter-out rtl/common/dmc_pkg.sv,$(wildcard rtl/common/*.sv)) \
  rtl/macros/fakeregfile_64x64.sv $(wildcard rtl/port/*.sv rtl/sched/*.sv rtl/top/*.sv)
BENCH_SOURCES := $(BENCH_RTL) tb/models/ICGx2_ASAP7_75t_L.sv $(sort $(wildcard tb/*.sv))

.PHONY: bench bench-build

$(BENCH_BIN): $(BENCH_SOURCES) $(wildcard tb/*.svh)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 3 --build-jobs 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dmc_tb -Itb --Mdir $(BENCH_DIR)/obj -o dmc_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BIN)

# every run one after another, with a summary of verdicts and figures
bench: $(BENCH_BIN)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; \
	  case $$run in reset_both) args="$$args $(BENCH_ARGS_reset_both)";; random) args="$$args $(BENCH_ARGS_random)";; esac; \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  printf '%-12s %-11s %5.1f s  %s\n' $$run "$${verdict:-NO VERDICT}" $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -E '^FIGURE (dfi|read|reserved)' $(BENCH_DIR)/$$run.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	end=$$(date +%s.%N); echo "total $$(echo "$$end - $$start" | bc) s"; exit $$failed

bench-%: $(BENCH_BIN) FORCE
	$(BENCH_BIN) +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/$*.log
FORCE:

# Gyrolite-DMC

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
LEVELS := dmc_port dmc_sched dmc_top
SIGNOFF_OUT := build/signoff

include $(sort $(wildcard mk/*.mk))

.PHONY: help lock lint check-function ci

help:
	@echo "make ci            checks run on every landing"
	@echo "make lint          Verilator lint of every level"
	@echo "make check-function  signoff lock, design and bench of every level"
	@echo "make signoff       every level to GDS, signoff and the project's own checks (hours)"
	@echo "make handoff       the hand-off views of the sign-off runs in build/signoff, their manifest and its check"

# compare the specification's limits with the locked copy
lock:
	signoff lock

# lint each level on its own
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module dmc_top rtl/lint.vlt \
	  rtl/common/dmc_pkg.sv $(filter-out rtl/common/dmc_pkg.sv,$(wildcard rtl/common/*.sv)) \
	  rtl/port/*.sv rtl/sched/*.sv rtl/top/*.sv rtl/macros/fakeregfile_64x64.sv tb/models/*.sv

# signoff's function checks at every level: the bench, its coverage and the
# mutant draw, on the RTL
.PHONY: $(addprefix check-function-,$(LEVELS))
check-function: $(addprefix check-function-,$(LEVELS))

$(addprefix check-function-,$(LEVELS)): check-function-%:
	@echo "== signoff function checks: $*"
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/$*.function

# placed or synthesised database that CI hands to signoff's early run
ci_port_db = build/flow/dmc_port/results/asap7/dmc_port/base/3_3_place_gp.odb
ci_synth_db = build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v

# signoff's early run: constraints and taps of every level
.PHONY: ci-early $(addprefix ci-early-,$(LEVELS))
ci-early: $(addprefix ci-early-,$(LEVELS))

ci-early-dmc_port: flow-ci
	signoff run signoff/dmc_port.toml -j $(THREADS) --early $(ci_port_db) --out $(SIGNOFF_OUT)/dmc_port.early

ci-early-dmc_sched:
	$(call orfs,dmc_sched,synth)
	signoff run signoff/dmc_sched.toml -j $(THREADS) --early $(call ci_synth_db,dmc_sched) --out $(SIGNOFF_OUT)/dmc_sched.early

ci-early-dmc_top:
	$(call orfs,dmc_top,$(CURDIR)/$(call ci_synth_db,dmc_top))
	signoff run signoff/dmc_top.toml -j $(THREADS) --early $(call ci_synth_db,dmc_top) --out $(SIGNOFF_OUT)/dmc_top.early

# Full build and sign-off: every level to GDS, the partitions' views from
# their final layouts, signoff on each partition and then the top, and the
# project's own checks. A partition's sign-off run starts once its views are
# written, while the top is built; the runs follow each other, since each
# one with --record renews runs/signoff.csv. A failing step does not stop
# the later ones; the target fails if any did. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from these runs, after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS = $(SIGNOFF_OUT)/status
.PHONY: signoff signoff-bumps $(addprefix signoff-,$(LEVELS))
signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS); failed=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-dmc_top || failed=1; \
	for level in $(LEVELS); do \
	  if [ "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" != 0 ]; then \
	    echo "signoff: $$level did not pass (status $$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo 'not run'))"; failed=1; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory -k checks check-faults || failed=1; \
	exit $$failed

# The run's exit status is kept, so that the top's run follows a partition
# whose run is open. THREADS_LEVEL sets one level's threads: the top's run
# has the machine to itself, the partitions' share it with the top's build.
signoff_level = echo "== signoff: $(1)"; \
	signoff run signoff/$(1).toml -j $(or $(THREADS_$(1)),$(THREADS)) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1); \
	echo $$? > $(SIGNOFF_STATUS)/$(1)

signoff-dmc_port: dmc_port-views
	@$(call signoff_level,dmc_port)
signoff-dmc_sched: dmc_sched-views | signoff-dmc_port
	@$(call signoff_level,dmc_sched)
signoff-dmc_top: dmc_top-eco signoff-bumps | signoff-dmc_port signoff-dmc_sched
	@$(call signoff_level,dmc_top)

signoff-bumps:
	@if ! python3 flow/floorplan.py bumps dmc_top | diff -q - signoff/dmc_top.power.toml >/dev/null; then \
	  echo "signoff: signoff/dmc_top.power.toml does not match this floorplan: run python3 flow/floorplan.py bumps dmc_top"; \
	  exit 1; \
	fi

# every check that runs on a landing: the quick ones first, then the levels'
# function checks and early runs side by side, each with its own threads
CI_THREADS ?= 4
ci: lock lint check-scan-budget bench-runs-check model-test
	$(MAKE) --no-print-directory -j6 --output-sync=target THREADS=$(CI_THREADS) \
	  $(addprefix check-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))
	@echo "ci: all landing checks ran"

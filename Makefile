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
check-function:
	@set -e; for level in $(LEVELS); do \
	  echo "== signoff function checks: $$level"; \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/$$level.function; \
	done

# placed or synthesised database that CI hands to signoff's early run
ci_port_db = build/flow/dmc_port/results/asap7/dmc_port/base/3_3_place_gp.odb
ci_synth_db = build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v

# signoff's early run: constraints and taps of every level
.PHONY: ci-early
ci-early: flow-ci
	signoff run signoff/dmc_port.toml -j $(THREADS) --early $(ci_port_db) --out $(SIGNOFF_OUT)/dmc_port.early
	$(call orfs,dmc_sched,synth)
	signoff run signoff/dmc_sched.toml -j $(THREADS) --early $(call ci_synth_db,dmc_sched) --out $(SIGNOFF_OUT)/dmc_sched.early
	$(call orfs,dmc_top,$(CURDIR)/$(call ci_synth_db,dmc_top))
	signoff run signoff/dmc_top.toml -j $(THREADS) --early $(call ci_synth_db,dmc_top) --out $(SIGNOFF_OUT)/dmc_top.early

# Full build and sign-off: every level to GDS, the partitions' views from
# their final layouts, signoff on each partition and then the top, and the
# project's own checks. A failing step does not stop the later ones; the
# target fails if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# from these runs, after a change that moves the figures.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory -j2 dmc_port-eco dmc_sched-eco || failed=1; \
	$(MAKE) --no-print-directory dmc_port-views dmc_sched-views || failed=1; \
	$(MAKE) --no-print-directory dmc_top-eco || failed=1; \
	if ! python3 flow/floorplan.py bumps dmc_top | diff -q - signoff/dmc_top.power.toml >/dev/null; then \
	  echo "signoff: signoff/dmc_top.power.toml does not match this floorplan: run python3 flow/floorplan.py bumps dmc_top"; \
	  failed=1; \
	fi; \
	for level in $(LEVELS); do \
	  echo "== signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory -k checks check-faults || failed=1; \
	exit $$failed

# every check that runs on a landing
ci: lock lint check-function model-test ci-early
	@echo "ci: all landing checks ran"

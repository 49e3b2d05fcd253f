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

# compare the specification's limits with the locked copy
lock:
	signoff lock

# lint each level on its own
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module dmc_top \
	  rtl/common/dmc_pkg.sv $(filter-out rtl/common/dmc_pkg.sv,$(wildcard rtl/common/*.sv)) \
	  rtl/port/*.sv rtl/sched/*.sv rtl/top/*.sv rtl/macros/fakeregfile_64x64.sv

# signoff's function checks at every level
check-function:
	@set -e; for level in $(LEVELS); do \
	  echo "== signoff function checks: $$level"; \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.function; \
	done

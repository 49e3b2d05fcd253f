# Project checks beside signoff

CHECK_OUT := build/checks
CHECK_CASES := tests/cases
CHECK_STAGE ?= 6_final
ESTIMATE_STAGE ?= 3_place
CHECK_CORNERS ?= SS FF
CHECK_MODES ?= func shift
CHECK_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD_PYTHON := openroad -exit -no_init -threads 2 -python

.PHONY: checks checks-estimate check-faults
.PHONY: check-scan check-reset check-reset-netlist check-flat check-skew check-levels check-ir-feed
.PHONY: check-scan-budget

# every check on the final views, after each level's sign-off run
checks:
	$(MAKE) --no-print-directory -k check-scan check-reset check-reset-netlist check-flat check-skew check-levels \
	  check-ir-feed report-partition-clocks

# the same on the placed databases, as estimates
checks-estimate:
	$(MAKE) --no-print-directory -k check-scan check-reset-netlist check-levels CHECK_STAGE=$(ESTIMATE_STAGE)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  python3 scripts/flat_sta.py timing --mode $$mode --corner $$corner --estimate $(ESTIMATE_STAGE) || failed=1; \
	done; done; exit $$failed

# shift a pattern through every chain of every level
check-scan:
	@failed=0; for level in $(LEVELS); do \
	  python3 scripts/scan_shift_sim.py --level $$level --stage $(CHECK_STAGE) || failed=1; \
	done; exit $$failed

# No control output unknown after reset, on the RTL and on the netlists.
# Icarus cannot elaborate the scheduler queue's index by the slot owner
# (dmc_sched_queue.sv, "not allowed in a constant expression"), so the
# scheduler enters the RTL run as its synthesized netlist.
CHECK_SCHED_SYNTH := build/flow/dmc_sched/results/asap7/dmc_sched/base/1_2_yosys.v
check-reset:
	python3 scripts/four_state_reset.py --netlist $(CHECK_SCHED_SYNTH)

check-reset-netlist:
	python3 scripts/four_state_reset.py --stage $(CHECK_STAGE) --out $(CHECK_OUT)/four_state_netlist

# paths between the partitions and the top, with every level's parasitics
check-flat:
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  python3 scripts/flat_sta.py timing --mode $$mode --corner $$corner --signoff-out $(SIGNOFF_OUT) || failed=1; \
	done; done; exit $$failed

# clock arrival at the partitions' port registers in the flat run
check-skew:
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  python3 scripts/flat_sta.py skew --mode func --corner $$corner --signoff-out $(SIGNOFF_OUT) || failed=1; \
	done; exit $$failed

# utilisation of the partitions and SLVT share of every level
check-levels:
	$(OPENROAD_PYTHON) scripts/level_figures.py --stage $(CHECK_STAGE)

# Supply drop at the partitions' M6 straps with each partition's current
# spread over its area, after the top's sign-off run, which gives the
# database, the power and the layers' resistance. Sign-off's own analysis
# puts each partition's current at the node of each strap nearest its centre.
check-ir-feed:
	$(OPENROAD_PYTHON) scripts/ir_partition_feed.py

# Clock insertion at each partition's clock pin of the routed top, against
# the mean of the top's registers, one corner a session on sign-off's
# extraction: a report, with no limit of its own.
.PHONY: report-partition-clocks
report-partition-clocks:
	@mkdir -p $(CHECK_OUT)
	@rm -f $(CHECK_OUT)/partition_clocks.txt
	@set -e -o pipefail; for corner in slow fast; do \
	  spef=$(CURDIR)/$(SIGNOFF_OUT)/dmc_top/parasitics/$$(case $$corner in slow) echo SS;; fast) echo FF;; esac).spef; \
	  $(call orfs,dmc_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_clocks.tcl CORNERS=$$corner \
	    REPORT_STAGE=6_final CLOCK_REPORT_SPEF=$$spef RUN_LOG_NAME_STEM=partition_clocks_$$corner) \
	    | grep '^PARTITION_CLOCK' >> $(CHECK_OUT)/partition_clocks.txt; \
	done; cat $(CHECK_OUT)/partition_clocks.txt

# Wire length, distance and top delay of every partition pin on the routed
# top, as figures for the budget set. It judges nothing, but it fails when an
# input is missing or a session stops.
BUDGET_BUILD ?= build
BUDGET_OUT ?= build/budget_wires
.PHONY: budget-wires
budget-wires:
	BUDGET_BUILD=$(BUDGET_BUILD) BUDGET_OUT=$(BUDGET_OUT) python3 scripts/budget_wires.py

# The flat checks' test design, two partition instances under a top.
$(CHECK_OUT)/flat_tiny/flat_tiny.v: $(CHECK_CASES)/flat_timing/flat_tiny.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_liberty -lib $(CHECK_LIBRARY)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz; \
	  read_verilog -sv $<; synth -top flat_tiny_top; \
	  dfflibmap -liberty $(CHECK_LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  abc -liberty $(CHECK_LIBRARY)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	    -liberty $(CHECK_LIBRARY)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz; \
	  opt_clean; write_verilog -noattr $@"

# Run a check on a good input and require a pass: $(call expect_pass,NAME,COMMAND)
expect_pass = if $(2) > $(CHECK_OUT)/faults/$(1).log 2>&1; then \
    echo "check-faults: $(1): passes on the good input"; \
  else \
    echo "check-faults: $(1): FAILS on the good input"; tail -4 $(CHECK_OUT)/faults/$(1).log; failed=1; \
  fi;

# Run a check on a bad input and require it to name the fault, not merely
# stop: $(call expect_miss,NAME,COMMAND)
expect_miss = if $(2) > $(CHECK_OUT)/faults/$(1).log 2>&1; then \
    echo "check-faults: $(1): NOT CAUGHT, the check passed"; failed=1; \
  elif grep -qE '^[a-z_]+: FAIL, [0-9]+ misses' $(CHECK_OUT)/faults/$(1).log; then \
    echo "check-faults: $(1): caught"; grep -m2 ': MISS' $(CHECK_OUT)/faults/$(1).log; \
  else \
    echo "check-faults: $(1): NOT CAUGHT, the check could not run"; grep -m1 'cannot run' $(CHECK_OUT)/faults/$(1).log; failed=1; \
  fi;

# The flow's scan_en and scan_mode budgets against the shift mode's, on the
# tree's SDCs and on release 1.2's budgets (each level's line a miss). It reads
# SDCs only, so it runs on every landing.
SCAN_BUDGET_CASE := $(CHECK_CASES)/scan_budget
check-scan-budget:
	@mkdir -p $(CHECK_OUT)/faults; failed=0; \
	$(call expect_pass,scan_budget_good,python3 scripts/scan_budget_check.py) \
	$(call expect_miss,scan_budget_release_1.2,python3 scripts/scan_budget_check.py \
	  --flow-sdc $(SCAN_BUDGET_CASE)/release_1.2_flow.sdc --top-flow-sdc $(SCAN_BUDGET_CASE)/release_1.2_top_flow.sdc) \
	cat $(CHECK_OUT)/faults/scan_budget_good.log; exit $$failed

SCAN_CASE := $(CHECK_CASES)/scan_shift
FLAT_CASE := $(CHECK_CASES)/flat_timing
FLAT_TINY := --netlist $(CHECK_OUT)/flat_tiny/flat_tiny.v --top flat_tiny_top --instances u_a u_b --period 400

# each check on a bad input or with a planted fault, beside the good run, each
# in a folder of its own under faults/, so that the level runs' reports stay
check-faults: $(CHECK_OUT)/flat_tiny/flat_tiny.v
	@mkdir -p $(CHECK_OUT)/faults; failed=0; \
	$(call expect_pass,scan_good,python3 scripts/scan_shift_sim.py --netlist $(SCAN_CASE)/scan_tiny.v \
	  --chains $(SCAN_CASE)/scan_tiny_top.chains --sub-chains scan_tiny=$(SCAN_CASE)/scan_tiny.chains \
	  --design $(SCAN_CASE)/scan_tiny_top.json --out $(CHECK_OUT)/faults/scan_good) \
	$(call expect_miss,scan_wrong_length,python3 scripts/scan_shift_sim.py --netlist $(SCAN_CASE)/scan_tiny.v \
	  --chains $(SCAN_CASE)/scan_tiny_wrong_length.chains --design $(SCAN_CASE)/scan_tiny.json \
	  --out $(CHECK_OUT)/faults/scan_wrong_length) \
	$(call expect_miss,scan_cut_link,python3 scripts/scan_shift_sim.py --netlist $(SCAN_CASE)/scan_tiny.v \
	  --chains $(SCAN_CASE)/scan_tiny_top.chains --sub-chains scan_tiny=$(SCAN_CASE)/scan_tiny.chains \
	  --design $(SCAN_CASE)/scan_tiny_top.json --plant --out $(CHECK_OUT)/faults/scan_cut_link) \
	$(call expect_miss,reset_unreset_output,python3 scripts/four_state_reset.py --plant dfi_cs \
	  --netlist $(CHECK_SCHED_SYNTH) --out $(CHECK_OUT)/faults/reset_unreset_output) \
	$(call expect_pass,flat_timing_good,python3 scripts/flat_sta.py timing $(FLAT_TINY) --sdc $(FLAT_CASE)/flat_tiny.sdc \
	  --out $(CHECK_OUT)/faults/flat_timing_good) \
	$(call expect_miss,flat_timing_tight,python3 scripts/flat_sta.py timing $(FLAT_TINY) --sdc $(FLAT_CASE)/flat_tiny_tight.sdc \
	  --out $(CHECK_OUT)/faults/flat_timing_tight) \
	$(call expect_miss,flat_timing_plant,python3 scripts/flat_sta.py timing $(FLAT_TINY) --sdc $(FLAT_CASE)/flat_tiny.sdc --plant \
	  --out $(CHECK_OUT)/faults/flat_timing_plant) \
	$(call expect_pass,flat_skew_good,python3 scripts/flat_sta.py skew $(FLAT_TINY) --sdc $(FLAT_CASE)/flat_tiny.sdc --tree \
	  --out $(CHECK_OUT)/faults/flat_skew_good) \
	$(call expect_miss,flat_skew_late_clock,python3 scripts/flat_sta.py skew $(FLAT_TINY) --sdc $(FLAT_CASE)/flat_tiny.sdc \
	  --tree --plant --out $(CHECK_OUT)/faults/flat_skew_late_clock) \
	$(call expect_miss,levels_slvt,$(OPENROAD_PYTHON) scripts/level_figures.py --stage $(CHECK_STAGE) --levels dmc_port --plant) \
	$(call expect_miss,ir_feed_tenfold,$(OPENROAD_PYTHON) scripts/ir_partition_feed.py --scale 10) \
	exit $$failed

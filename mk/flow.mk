# Physical flow: the partitions, then the top

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_PARTITIONS = dmc_port dmc_sched
FLOW_LEVELS = $(FLOW_PARTITIONS) dmc_top
FLOW_VIEW_STAGE ?= 3_place

# The platform sets its own list of cells kept out of use, so the flow's list
# goes on the command line: no DFFHQx4 (it has no scan twin), no RVT (only the
# boundary driver), and the platform's own exclusions.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

flow_results = build/flow/$(1)/results/asap7/$(1)/base
flow_reports = build/flow/$(1)/reports/asap7/$(1)/base
flow_objects = build/flow/$(1)/objects/asap7/$(1)/base
flow_logs = build/flow/$(1)/logs/asap7/$(1)/base

# Run OpenROAD-flow-scripts on a level: $(call orfs,LEVEL,TARGETS)
orfs = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)

# Remove a stage's database when an input that the flow does not track is
# newer, so that the run restarts from that stage: $(call restart,DATABASE,INPUTS)
restart = for input in $(2); do \
  if [ -e $(1) ] && [ $$input -nt $(1) ]; then \
    echo "flow: $$input changed, restarting at $(notdir $(1))"; rm -f $(1); break; \
  fi; done

flow_floorplan_inputs = flow/common.mk flow/$(1)/config.mk flow/floorplan.py flow/flow.sdc \
  flow/scripts/scan_swap.tcl flow/scripts/hold_lvt.tcl flow/scripts/place_pins.tcl constraints/$(1).func.sdc
flow_cts_inputs = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/after_repair.tcl

define flow_level
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final
.PHONY: $(1)-report $(1)-check $(1)-early $(1)-clean

# stages
$(1)-synth:
	$$(call orfs,$(1),synth)

$(1)-floorplan: $(1)-synth
	@$$(call restart,$$(call flow_results,$(1))/2_1_floorplan.odb,$$(call flow_floorplan_inputs,$(1)))
	$$(call orfs,$(1),floorplan)

$(1)-place: $(1)-floorplan
	$$(call orfs,$(1),place)

$(1)-cts: $(1)-place
	@$$(call restart,$$(call flow_results,$(1))/4_1_cts.odb,$$(flow_cts_inputs))
	$$(call orfs,$(1),cts)

$(1)-route: $(1)-cts
	$$(call orfs,$(1),route)

$(1)-final: $(1)-route
	$$(call orfs,$(1),finish)

# placed timing, cell counts and the layout picture
$(1)-report:
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_report.tcl REPORT_STAGE=$(FLOW_VIEW_STAGE))
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_layout.tcl REPORT_STAGE=$(FLOW_VIEW_STAGE) \
	  PICTURE=$(CURDIR)/build/flow/$(1)_$(FLOW_VIEW_STAGE).png)

# floorplan and scan targets of the placed level
$(1)-check:
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	  CHECK_ODB=$(CURDIR)/$$(call flow_results,$(1))/$(FLOW_VIEW_STAGE).odb)

# constraints and taps before routing
$(1)-early:
	signoff run signoff/$(1).toml --early $$(firstword $$(wildcard $$(call flow_results,$(1))/3_place.odb) \
	  $$(call flow_results,$(1))/1_2_yosys.v) --out build/signoff/$(1).early

$(1)-clean:
	rm -rf build/flow/$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Timing views and abstracts of the partitions, one session a corner, from the
# constraints without a boundary driver.
.PHONY: $(addsuffix -views,$(FLOW_PARTITIONS))
$(addsuffix -views,$(FLOW_PARTITIONS)): %-views: %-place
	for corner in slow fast typical; do \
	  $(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner \
	    REPORT_STAGE=$(FLOW_VIEW_STAGE)) || exit 1; \
	done

# The top starts from the partitions' views.
dmc_top-synth: dmc_port-views dmc_sched-views

# CI: the port partition through global placement. It fails on a constraint
# that matches nothing, an endpoint that no mode constrains, an illegal macro,
# an unconnected supply, or a miss of the floorplan and scan targets.
.PHONY: flow-ci
flow-ci:
	@$(call restart,$(call flow_results,dmc_port)/2_1_floorplan.odb,$(call flow_floorplan_inputs,dmc_port))
	$(call orfs,dmc_port,3_3_place_gp)
	for mode in func shift; do \
	  $(call orfs,dmc_port,run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_check.tcl CHECK_MODE=$$mode \
	    REPORT_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=ci_$$mode) || exit 1; \
	  if grep -n "STA-03.*not found" $(call flow_logs,dmc_port)/ci_$$mode.log; then \
	    echo "flow-ci: FAIL, constraints of mode $$mode name objects that do not exist"; exit 1; \
	  fi; \
	  sed -n 's/^  \(.*\)/\1/p' $(call flow_objects,dmc_port)/unconstrained.$$mode.txt | sort \
	    > $(call flow_objects,dmc_port)/unconstrained.$$mode.sorted; \
	done
	comm -12 $(call flow_objects,dmc_port)/unconstrained.func.sorted \
	  $(call flow_objects,dmc_port)/unconstrained.shift.sorted > $(call flow_objects,dmc_port)/unconstrained.txt
	@if [ -s $(call flow_objects,dmc_port)/unconstrained.txt ]; then \
	  head -20 $(call flow_objects,dmc_port)/unconstrained.txt; \
	  echo "flow-ci: FAIL, $$(wc -l < $(call flow_objects,dmc_port)/unconstrained.txt) endpoints are constrained in no mode"; \
	  exit 1; \
	fi
	$(MAKE) --no-print-directory dmc_port-check FLOW_VIEW_STAGE=3_3_place_gp
	@echo "flow-ci: PASS"

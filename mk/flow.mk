# Physical flow: the partitions, then the top

FLOW_HOME ?= /opt/orfs/flow
# Threads of each level's runs. Results repeat exactly only at the same count,
# so each level keeps its own, and FLOW_CORES on the command line overrides all.
# The port (about 44 minutes to its views at 8 threads) and the scheduler (99)
# are built side by side: the scheduler gets most of the 15 cores, since the
# top waits for it.
FLOW_CORES_dmc_port = 4
FLOW_CORES_dmc_sched = 11
FLOW_CORES_dmc_top = 11
flow_cores = $(or $(FLOW_CORES),$(FLOW_CORES_$(1)))
FLOW_PARTITIONS = dmc_port dmc_sched
FLOW_LEVELS = $(FLOW_PARTITIONS) dmc_top
FLOW_VIEW_STAGE ?= 6_final

# The platform sets its own list of cells kept out of use, so the flow's list
# goes on the command line: no DFFHQx4 (it has no scan twin), no RVT (only the
# boundary driver), and the platform's own exclusions.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

flow_results = build/flow/$(1)/results/asap7/$(1)/base
flow_reports = build/flow/$(1)/reports/asap7/$(1)/base
flow_objects = build/flow/$(1)/objects/asap7/$(1)/base
flow_logs = build/flow/$(1)/logs/asap7/$(1)/base

# Inputs that the checkout provides, by stage. A stage restarts when their
# content changes, never because of their dates: a checkout lays every file anew.
flow_design_json = $(if $(filter dmc_top,$(1)),design.json,designs/$(1).json)
flow_sources = $(filter-out rtl/macros/%,$(shell python3 -c 'import glob, json, sys; \
  print(" ".join(dict.fromkeys(path for entry in json.load(open(sys.argv[1]))["files"] for path in sorted(glob.glob(entry)))))' \
  $(call flow_design_json,$(1))))
flow_synth_inputs = $(call flow_design_json,$(1)) $(call flow_sources,$(1)) flow/common.mk flow/$(1)/config.mk \
  flow/flow.sdc $(wildcard flow/$(1)/flow.sdc) constraints/$(1).func.sdc flow/scripts/synth_top.tcl \
  $(if $(filter dmc_top,$(1)),$(flow_view_files))
# The top reads the partitions' views from synthesis on. They are written
# again whenever a partition's final database is, so the top follows their
# content: by their dates alone, every new copy rebuilt the top from 1_synth.
flow_view_files = $(foreach level,$(FLOW_PARTITIONS),$(addprefix $(call flow_results,$(level))/views/$(level),\
  .lef _slow.lib _fast.lib _typical.lib _slow.port_clock _fast.port_clock))
flow_floorplan_inputs = flow/common.mk flow/$(1)/config.mk flow/floorplan.py flow/flow.sdc $(wildcard flow/$(1)/flow.sdc) \
  flow/scripts/scan_swap.tcl flow/scripts/hold_lvt.tcl flow/scripts/place_pins.tcl constraints/$(1).func.sdc \
  $(flow_floorplan_scripts_$(1))
# each level's own floorplan scripts, so that a change to one level's script
# restarts no other level
flow_floorplan_scripts_dmc_port = flow/scripts/place_regfiles.tcl flow/scripts/pdn_partition.tcl flow/scripts/pdn_port.tcl \
  flow/scripts/pdn_via_widths.tcl
flow_floorplan_scripts_dmc_sched = flow/scripts/pdn_partition.tcl
flow_floorplan_scripts_dmc_top = flow/scripts/place_partitions.tcl flow/scripts/pdn_top.tcl
flow_place_inputs = flow/scripts/global_place_post.tcl flow/scripts/scan_stitch.tcl flow/scripts/after_repair.tcl \
  flow/scripts/hold_lvt.tcl
flow_cts_inputs = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/after_repair.tcl flow/scripts/hold_lvt.tcl \
  $(flow_cts_scripts_$(1))
flow_cts_scripts_dmc_top = flow/scripts/cts_skew.tcl flow/scripts/clock_feed.tcl flow/scripts/port_registers.tcl
flow_route_inputs = flow/scripts/after_repair.tcl flow/scripts/hold_lvt.tcl $(flow_route_scripts_$(1))
flow_route_scripts_dmc_top = flow/scripts/global_route_repair.tcl flow/scripts/partition_clock_balance.tcl flow/scripts/clock_feed.tcl
flow_eco_inputs = flow/scripts/eco.tcl flow/scripts/hold_lvt.tcl flow/scripts/port_registers.tcl
# Levels whose ECO buffers and reroutes nets over their electrical limits:
# none yet. On dmc_sched that left 218 router violations (see eco.tcl).
flow_eco_repair_nets_dmc_top = 0
# Levels whose ECO moves clock buffers to SLVT until no port register is
# clocked later than this many ps after their mean (sign-off's limit is 62.5)
flow_eco_port_skew_dmc_top = 50
flow_inputs = $(sort $(call flow_synth_inputs,$(1)) $(call flow_floorplan_inputs,$(1)) \
  $(flow_place_inputs) $(call flow_cts_inputs,$(1)) $(call flow_route_inputs,$(1)))

# Run OpenROAD-flow-scripts on a level: $(call orfs,LEVEL,TARGETS)
orfs = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=$(call flow_cores,$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)

# Run a stage whose restart the stamps decide: every tracked input is passed
# as old (-o), so that the flow's own rules never rebuild for an input's date.
orfs_stage = $(call orfs,$(1),$(addprefix -o $(CURDIR)/,$(call flow_inputs,$(1))) $(2))

# Each stage keeps a stamp beside its first database: the SHA-256 of its
# inputs when it last ran. restart compares the inputs with it and removes the
# database when they differ (or no stamp is there), so that the flow runs
# again from that stage; stamp records the inputs once the stage has run.
# $(call restart,DATABASE,INPUTS) and $(call stamp,DATABASE)
restart = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).inputs.next && \
  if [ -e $(1) ] && ! cmp -s $(1).inputs.next $(1).inputs; then \
    changed=$$( { diff $(1).inputs $(1).inputs.next 2>/dev/null || true; } | sed -n 's/^> [0-9a-f]*  //p' | tr '\n' ' '); \
    echo "flow: inputs of $(notdir $(1)) changed ($${changed:-no stamp}), restarting there"; rm -f $(1); \
  fi
stamp = if [ -e $(1) ]; then mv -f $(1).inputs.next $(1).inputs; fi

define flow_level
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-eco
.PHONY: $(1)-report $(1)-check $(1)-early $(1)-clean

# stages
$(1)-synth:
	@$$(call restart,$$(call flow_results,$(1))/1_1_yosys_canonicalize.rtlil,$$(call flow_synth_inputs,$(1)))
	$$(call orfs_stage,$(1),synth)
	@$$(call stamp,$$(call flow_results,$(1))/1_1_yosys_canonicalize.rtlil)

$(1)-floorplan: $(1)-synth
	@$$(call restart,$$(call flow_results,$(1))/2_1_floorplan.odb,$$(call flow_floorplan_inputs,$(1)))
	$$(call orfs_stage,$(1),floorplan)
	@$$(call stamp,$$(call flow_results,$(1))/2_1_floorplan.odb)

$(1)-place: $(1)-floorplan
	@$$(call restart,$$(call flow_results,$(1))/3_1_place_gp_skip_io.odb,$$(flow_place_inputs))
	$$(call orfs_stage,$(1),place)
	@$$(call stamp,$$(call flow_results,$(1))/3_1_place_gp_skip_io.odb)

$(1)-cts: $(1)-place
	@$$(call restart,$$(call flow_results,$(1))/4_1_cts.odb,$$(call flow_cts_inputs,$(1)))
	$$(call orfs_stage,$(1),cts)
	@$$(call stamp,$$(call flow_results,$(1))/4_1_cts.odb)

$(1)-route: $(1)-cts
	@$$(call restart,$$(call flow_results,$(1))/5_1_grt.odb,$$(call flow_route_inputs,$(1)))
	$$(call orfs_stage,$(1),route)
	@$$(call stamp,$$(call flow_results,$(1))/5_1_grt.odb)

# The flow's GDS merge depends on a phony check, so its finish stage writes
# the GDS again at every call, and a sign-off run that judged the old one
# no longer stands; it runs again only for a newer route.
$(1)-final: $(1)-route
	@if [ ! -e $$(call flow_results,$(1))/6_final.gds ] || \
	    [ $$(call flow_results,$(1))/5_route.odb -nt $$(call flow_results,$(1))/6_final.gds ]; then \
	  $$(call orfs_stage,$(1),finish); \
	else \
	  echo "flow: $(1) has a GDS newer than its route, finish not repeated"; \
	fi

# Timing ECO on the routed database: runs again when the route is newer or
# the script's content changed, always from the database that the route left,
# with sign-off's extraction of it, then writes the final report and GDS again.
$(1)-eco: $(1)-final
	@$$(call restart,$$(call flow_results,$(1))/6_eco.odb,$$(flow_eco_inputs))
	@if [ ! -e $$(call flow_results,$(1))/6_eco.odb ] || \
	    [ $$(call flow_results,$(1))/5_route.odb -nt $$(call flow_results,$(1))/6_eco.odb ]; then \
	  if [ ! -e $$(call flow_results,$(1))/6_1_fill_before_eco.odb ] || \
	      [ $$(call flow_results,$(1))/5_route.odb -nt $$(call flow_results,$(1))/6_1_fill_before_eco.odb ]; then \
	    cp $$(call flow_results,$(1))/6_1_fill.odb $$(call flow_results,$(1))/6_1_fill_before_eco.odb; \
	  fi && \
	  signoff run signoff/$(1).toml --only parasitics --out build/signoff/$(1).eco && \
	  $$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    CORNERS='slow fast typical' ECO_SPEF_DIR=$(CURDIR)/build/signoff/$(1).eco/parasitics \
	    ECO_REPAIR_NETS=$(or $(flow_eco_repair_nets_$(1)),0) ECO_PORT_SKEW_TARGET=$(flow_eco_port_skew_$(1))) && \
	  $$(call orfs,$(1),do-6_report do-gds) && \
	  cp $$(call flow_results,$(1))/6_1_fill.odb $$(call flow_results,$(1))/6_eco.odb; \
	fi
	@$$(call stamp,$$(call flow_results,$(1))/6_eco.odb)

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
# constraints without a boundary driver. They are written again when the
# database that they are taken from is newer (both are build products) or when
# the script's content changes.
flow_views_inputs = flow/scripts/write_views.tcl flow/scripts/port_registers.tcl
define flow_views
$(call flow_results,$(1))/views/$(1).lef: $(call flow_results,$(1))/$(FLOW_VIEW_STAGE).odb
	for corner in slow fast typical; do \
	  $$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$$$corner \
	    REPORT_STAGE=$(FLOW_VIEW_STAGE) VIEW_PORT_CLOCK=1) || { rm -f $$@; exit 1; }; \
	done

.PHONY: $(1)-views
$(1)-views: $(1)-$(if $(filter 6_final,$(FLOW_VIEW_STAGE)),eco,place)
	@$$(call restart,$(call flow_results,$(1))/views/$(1).lef,$$(flow_views_inputs))
	$$(MAKE) --no-print-directory $(call flow_results,$(1))/views/$(1).lef
	@$$(call stamp,$(call flow_results,$(1))/views/$(1).lef)
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_views,$(level))))

# The top starts from the partitions' views.
dmc_top-synth: dmc_port-views dmc_sched-views

# CI: the port partition through global placement. It fails on a constraint
# that matches nothing, an endpoint that no mode constrains, an illegal macro,
# an unconnected supply, or a miss of the floorplan and scan targets, and when
# the floorplan check passes a scan chain cut on purpose or a scan output gate
# enabled by the wrong pin.
.PHONY: flow-ci
flow-ci:
	@$(call restart,$(call flow_results,dmc_port)/1_1_yosys_canonicalize.rtlil,$(call flow_synth_inputs,dmc_port))
	$(call orfs_stage,dmc_port,synth)
	@$(call stamp,$(call flow_results,dmc_port)/1_1_yosys_canonicalize.rtlil)
	@$(call restart,$(call flow_results,dmc_port)/2_1_floorplan.odb,$(call flow_floorplan_inputs,dmc_port))
	$(call orfs_stage,dmc_port,floorplan)
	@$(call stamp,$(call flow_results,dmc_port)/2_1_floorplan.odb)
	@$(call restart,$(call flow_results,dmc_port)/3_1_place_gp_skip_io.odb,$(flow_place_inputs))
	$(call orfs_stage,dmc_port,3_3_place_gp)
	@$(call stamp,$(call flow_results,dmc_port)/3_1_place_gp_skip_io.odb)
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
	@mkdir -p build/flow/logs
	@for fault in chain_cut output_gate crowded slvt_flop; do \
	  if $(MAKE) --no-print-directory dmc_port-check FLOW_VIEW_STAGE=3_3_place_gp CHECK_FAULT=$$fault \
	      > build/flow/logs/check_$$fault.log 2>&1; then \
	    echo "flow-ci: FAIL, the floorplan check passed the fault $$fault made on purpose"; exit 1; \
	  elif ! grep -q "check_floorplan: FAIL, [0-9]* misses" build/flow/logs/check_$$fault.log; then \
	    echo "flow-ci: FAIL, the floorplan check could not run with the fault $$fault"; exit 1; \
	  else \
	    echo "flow-ci: the fault $$fault made on purpose is caught:"; grep -m2 "MISS" build/flow/logs/check_$$fault.log; \
	  fi; \
	done
	@echo "flow-ci: PASS"

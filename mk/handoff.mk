# Hand-off views from the final databases of one sign-off run

HANDOFF_OUT ?= build/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
# steps side by side, each OpenROAD or sta session on one thread
HANDOFF_JOBS ?= 3
HANDOFF_CORNERS := slow typical fast
HANDOFF_FLAT := func_SS func_FF shift_SS shift_FF
handoff_out = $(abspath $(HANDOFF_OUT))
handoff_work = $(handoff_out)/work
handoff_step = python3 scripts/handoff/$(1).py --signoff $(HANDOFF_SIGNOFF) --out $(handoff_out)
handoff_flow_sdc = $(CURDIR)/$(or $(wildcard flow/$(1)/flow.sdc),flow/flow.sdc)

# The hand-off's own folders, the only ones that a new hand-off empties
handoff_folders = gds lef lib netlist spef sdc budget pins flat work manifest.json

# An OpenROAD session of a level in its flow's setting, with its results and
# its log under the hand-off: $(call handoff_orfs,LEVEL,WORK,ARGUMENTS)
handoff_orfs = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=1 WORK_HOME=$(2) $(3) > /dev/null

.PHONY: handoff handoff-views
handoff:
	@echo "handoff: views of the sign-off runs in $(HANDOFF_SIGNOFF), written to $(handoff_out)"
	@for folder in $(handoff_folders); do rm -rf $(handoff_out)/$$folder; done
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	@$(call handoff_step,manifest)
	@$(call handoff_step,check)

handoff-views: $(addprefix $(handoff_work)/,copies.done timing.done budgets.done flat.done)

# GDS, netlists, parasitics and constraints as sign-off judged or wrote them
$(handoff_work)/copies.done:
	@$(call handoff_step,copy_views)
	@touch $@

# pin order and budget sets
$(handoff_work)/pins.done:
	@openroad -exit -no_init -threads 1 -python scripts/handoff/pin_order.py --signoff $(HANDOFF_SIGNOFF) --out $(handoff_out)
	@touch $@

$(handoff_work)/budgets.done: $(handoff_work)/pins.done
	@$(call handoff_step,budgets)
	@touch $@

# Ports whose paths run through the register file's model. The flow's run
# target does not pass on the session's exit status, so the list is taken
# only once it is complete.
define handoff_estimates
$(handoff_work)/estimates/$(1).txt: $(2)
	@echo "handoff: estimated ports of $(1), log $(handoff_work)/estimates/$(1)/logs/asap7/$(1)/base/estimates.log"
	@$$(call handoff_orfs,$(1),$(handoff_work)/estimates/$(1),run RUN_SCRIPT=$(CURDIR)/scripts/handoff/estimates.tcl \
	  RUN_LOG_NAME_STEM=estimates CORNERS=slow HANDOFF_ODB=$(CURDIR)/$(call flow_results,$(1))/6_final.odb \
	  HANDOFF_SDC=$(CURDIR)/constraints/$(1).func.sdc HANDOFF_ESTIMATES=$$@.next HANDOFF_PARTITION_ESTIMATES='$(2)')
	@grep -q '^MACROS' $$@.next || { echo "handoff: the estimate session of $(1) stopped early"; exit 1; }
	@mv $$@.next $$@
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call handoff_estimates,$(level),)))
$(eval $(call handoff_estimates,dmc_top,$(foreach level,$(FLOW_PARTITIONS),$(handoff_work)/estimates/$(level).txt)))

# Timing views and abstracts by flow/scripts/write_views.tcl, one session a
# corner, on the judged database and the flow's extraction of it.
define handoff_timing
$(handoff_work)/timing/$(1)/$(2)/done:
	@rm -rf $$(@D) && mkdir -p $$(@D)/results/asap7/$(1)/base
	@ln -s $(CURDIR)/$(call flow_results,$(1))/6_final.odb $(CURDIR)/$(call flow_results,$(1))/6_final.spef \
	  $$(@D)/results/asap7/$(1)/base/
	@echo "handoff: timing view of $(1) at the $(2) corner, log $$(@D)/logs/asap7/$(1)/base/views.log"
	@$$(call handoff_orfs,$(1),$$(@D),run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views \
	  CORNERS=$(2) REPORT_STAGE=6_final FLOW_SDC=$(CURDIR)/scripts/handoff/view_constraints.sdc \
	  VIEW_SDC=$(call handoff_flow_sdc,$(1)))
	@touch $$@
endef
$(foreach level,$(FLOW_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(level),$(corner)))))

$(handoff_work)/timing.done: $(foreach level,$(FLOW_LEVELS),$(handoff_work)/estimates/$(level).txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_work)/timing/$(level)/$(corner)/done))
	@$(call handoff_step,timing_views)
	@touch $@

# Flat timing at SS and FF in both modes. A run with misses still writes its
# report, so its exit status is left to flat_reports.py, which fails on a run
# that could not finish.
define handoff_flat
$(handoff_work)/flat/$(1).txt:
	@mkdir -p $$(@D)
	@echo "handoff: flat timing in $(subst _, mode at ,$(1)), report $$@"
	@python3 scripts/flat_sta.py timing --mode $(word 1,$(subst _, ,$(1))) --corner $(word 2,$(subst _, ,$(1))) \
	  --signoff-out $(HANDOFF_SIGNOFF) --out $(handoff_work)/flat/$(1) --threads 1 > $$@.next 2>&1 || true
	@mv $$@.next $$@
endef
$(foreach run,$(HANDOFF_FLAT),$(eval $(call handoff_flat,$(run))))

$(handoff_work)/flat.done: $(foreach run,$(HANDOFF_FLAT),$(handoff_work)/flat/$(run).txt)
	@$(call handoff_step,flat_reports)
	@touch $@

# Comparison with an earlier release's hand-off, file by file: every level's
# LEF pins and pin order must be equal, and each level in HANDOFF_SAME (whose
# inputs did not change) equal but for dates. The planted faults show that
# the comparison reports each kind of difference.
HANDOFF_EARLIER ?=
HANDOFF_SAME ?=
.PHONY: handoff-compare handoff-compare-faults
handoff-compare:
	@test -n "$(HANDOFF_EARLIER)" || { echo "handoff-compare: set HANDOFF_EARLIER to the earlier hand-off's folder"; exit 1; }
	@python3 scripts/handoff/compare.py --old $(HANDOFF_EARLIER) --new $(handoff_out) $(addprefix --same ,$(HANDOFF_SAME))

handoff-compare-faults:
	@python3 scripts/handoff/compare_faults.py --handoff $(handoff_out) --out build/handoff-compare-faults

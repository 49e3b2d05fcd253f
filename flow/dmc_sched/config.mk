# Scheduler partition

export DESIGN_NAME = dmc_sched
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# synthesis: kept hierarchy maps the scheduler 14% smaller than flat, and
# ABC stops with status F when synth's own ABC pass is skipped (-noabc)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS =

# the flow's constraints with the scheduler's fanout cap
export SDC_FILE = $(FLOW_DIR)/dmc_sched/flow.sdc
export FLOW_SDC = $(FLOW_DIR)/dmc_sched/flow.sdc

# floorplan: no macros, power grid ending on M6
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl

# placement
export PLACE_DENSITY = 0.64

# Repair keeps slew 20% and capacitance 15% inside their limits, to cover
# the step from placement estimates to the routed extraction: with no
# margin, one net in the bank state update ended 15 ps over its slew limit;
# with 10%, six pins of the request queue ended up to 5.4 ps over it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 15

# clock tree: leaves of at most 16 sinks within 30 um. With the tree
# builder's own choice (20 sinks within 50 um) the leaf wires of the queue
# entries' update clocks left 9 clock pins at 62.5 ps at TT, against
# sign-off's 60; their drivers were already BUFx12, so the wire set it.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30

# routing
export MAX_ROUTING_LAYER = M6

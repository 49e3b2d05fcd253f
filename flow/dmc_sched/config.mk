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

# Repair keeps slew 30% and capacitance 15% inside their limits, to cover
# the step from placement estimates to the routed extraction: with no
# margin, one net in the bank state update ended 15 ps over its slew limit;
# with 10%, six pins of the request queue ended up to 5.4 ps over it; with
# 20%, one queue net of 29 loads on 116 um of wire was estimated at 237.9 ps
# at global routing and extracted at 322.8 ps, against 320 (seventh build).
export SLEW_MARGIN = 30
export CAP_MARGIN = 15

# clock tree: leaves of at most 16 sinks within 30 um. With the tree
# builder's own choice (20 sinks within 50 um) the leaf wires of the queue
# entries' update clocks left 9 clock pins at 62.5 ps at TT, against
# sign-off's 60; their drivers were already BUFx12, so the wire set it.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30

# Repeaters on clock wires longer than 40 um. The clustering does not reach
# the subtrees behind the queue's clock gates: in the sixth build one such
# leaf drove 16 sinks over 46 x 28 um and its pins reached 63.7 ps at TT
# once routed (60.6 ps estimated after the tree). On that placement the
# repeaters took the estimate to 38.4 ps.
export CTS_MAX_CLOCK_WIRE = 40

# routing
export MAX_ROUTING_LAYER = M6

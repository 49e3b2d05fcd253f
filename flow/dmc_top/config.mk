# Top level

export DESIGN_NAME = dmc_top
DESIGN_JSON := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../design.json)
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the flow's constraints with the top's scan budget
export SDC_FILE = $(FLOW_DIR)/dmc_top/flow.sdc
export FLOW_SDC = $(FLOW_DIR)/dmc_top/flow.sdc

# synthesis: the partitions are black boxes with their placed views; the
# register copies that the top keeps on purpose stay apart
export SYNTH_BLACKBOXES = dmc_port dmc_sched
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_top.tcl
export SYNTH_KEEP_REGISTERS = dmc_top_reset dmc_top_port_csr dmc_top_ready_gate

# Partition views. Synthesis reads the partitions as black boxes, not their
# views (yosys-slang refuses a black box that also has a Liberty cell), and
# reads the register file's Liberty, because the partitions' sources name it.
PARTITION_VIEWS ?= $(foreach level,dmc_port dmc_sched,$(PROJECT_ROOT)/build/flow/$(level)/results/asap7/$(level)/base/views/$(level))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_MACRO_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export FAST_MACRO_LIBS = $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export TYPICAL_MACRO_LIBS = $(addsuffix _typical.lib,$(PARTITION_VIEWS))

# partition layouts, which hold the register files' empty GDS cells
export ADDITIONAL_GDS = $(foreach level,dmc_port dmc_sched,$(PROJECT_ROOT)/build/flow/$(level)/results/asap7/$(level)/base/6_final.gds)
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan: partitions placed by the plan, keep-out, grid on M8 and M9
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/place_partitions.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# placement: the top's own cells fill about 7% of the core. With timing- or
# routability-driven reweighting, global placement stayed at 60 to 86%
# overflow for 5,000 to 6,000 iterations; without both it converges in about
# 370. Routing congestion is judged at global routing instead.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree: buffers at most 60 um apart, placed as the tree is built and
# balanced with it, and repeaters on any clock wire still longer than that.
# The builder balances levels, not wires: the port registers beside u_port3
# were clocked 85 ps after the mean of the port registers once routed, on a
# leaf 141 um from its driver. Each leaf whose port registers come more than
# 25 ps after the mean at the slow corner is fed from further up its branch
# (flow/scripts/cts_skew.tcl).
export CTS_BUF_DISTANCE = 60
export CTS_MAX_CLOCK_WIRE = 60
export CTS_PORT_SKEW_TARGET = 25
# A BUFx12 beside each partition's clock pin (flow/scripts/cts_post.tcl), so
# that the pin gets the sharp edge that the partitions' views assume.
export CTS_PARTITION_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# After global routing, each partition's clock pin is brought to the top's
# mean register arrival less the partition's own insertion to its port
# registers, which its views' PORT_CLOCK files give, within 5 ps at SS on the
# global route's parasitics (flow/scripts/partition_clock_balance.tcl). In
# the eighth build the tree builder, which balances the pins by the views'
# clock tree path, left them 120.3 ps apart at SS, and the flat skew check
# failed by up to 83.3 ps.
export PARTITION_PORT_CLOCKS = $(addsuffix _slow.port_clock,$(PARTITION_VIEWS))
export PARTITION_CLOCK_TOLERANCE = 5
export PARTITION_CLOCK_BUFFERS = $(CTS_BUF_LIST)

# Hold is repaired after the clock tree, and again after global routing with
# a small margin (flow/scripts/global_route_repair.tcl); the paths into the
# partitions have a further margin in the flow's constraints. Margins on
# slew, capacitance and setup cover the step from global route to the
# detailed route's extraction: with 10% on slew, 23 pins ended up to 31%
# over the limit once routed (the write data merge and u_port_csr0), 3 of
# them over after global routing.
export HOLD_SLACK_MARGIN = 30

# Extra hold uncertainty on the partitions' clock pins in the flow only
# (flow/dmc_top/flow.sdc gives the reason for 40 ps). After global routing
# the repair uses 10 ps, with its hold margin of 10 ps. The global route's
# estimate already holds most of the shift that the 40 ps stand for: in the
# fifth build it had the top's mean clock at FF 6 ps earlier and the
# partitions' pins 10 to 26 ps later than the tree's estimate, and from that
# estimate to the routed extraction a path into a partition lost at most
# 16.4 ps more (u_port0: the top's mean 23.8 ps earlier, its pin 7.4 ps
# earlier), which the 20 ps cover. With 40 ps there, the sixth build's
# repair found 786 endpoints and put in 1,402 delay cells, most of them on
# the AXI inputs of u_port0 and u_port3, whose write data had 23 to 26 ps of
# hold on that estimate without the extra uncertainty.
export PARTITION_CLOCK_PINS = u_port0/core_clk u_port1/core_clk u_port2/core_clk u_port3/core_clk u_sched/core_clk
export PARTITION_HOLD_UNCERTAINTY = 40
export GRT_PARTITION_HOLD_UNCERTAINTY = 10
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_repair.tcl

# routing
export MAX_ROUTING_LAYER = M7

# Allow the global router 100 rounds of rip-up and reroute. In the eighth
# build the pin band above the partitions still overflowed by one track
# after the default 30 rounds, and it cleared after 48.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# final report: supply straps on M8 and M9
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_rc.tcl

# Repair after global routing: electrical limits, setup, then hold

# The stock repair after global routing repairs hold with the flow's hold
# margin on every endpoint; at the top, with 60 ps, it put about 2,300 hold
# buffers into the rows at the DFI pins, where the incremental route then
# overflowed (GRT-0232). Here slew, capacitance and fanout are repaired
# first, then setup, on the global route's parasitics, and hold last with a
# small margin. The paths into the partitions keep their own margin from the
# flow's constraints.

# Bring the partitions' clock pins to their targets again on the global
# route's parasitics, before any repair uses their arrival.
if {[env_var_exists_and_non_empty PARTITION_PORT_CLOCKS]} {
  source [file join [file dirname [info script]] partition_clock_balance.tcl]
}

# Long nets get repeaters at most 200 um apart. The read data bus runs from
# the read station to all four port partitions, up to 250 um each way, and
# without a length bound repair_design only upsized its drivers, which left
# 25 of its nets at up to 344 ps of slew against 320.
estimate_parasitics -global_routing
repair_design -verbose -max_wire_length 200 -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The buffers and larger drivers above shorten data paths that the hold
# repair after the tree had lengthened; at the top about 40 endpoints missed
# hold by up to 66 ps after them.
#
# The flow's extra hold uncertainty on the partitions' clock pins
# (PARTITION_HOLD_UNCERTAINTY, flow/dmc_top/flow.sdc) stands for the shift
# from the tree's placement estimate to the routed extraction. The global
# route's estimate already holds most of that shift, so here the pins get
# the part that remains (GRT_PARTITION_HOLD_UNCERTAINTY, from the fifth
# build: flow/dmc_top/config.mk), and their full margin again afterwards.
set partition_clock_pins [get_pins $::env(PARTITION_CLOCK_PINS)]
set_clock_uncertainty -hold $::env(GRT_PARTITION_HOLD_UNCERTAINTY) $partition_clock_pins
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20 -verbose
set_clock_uncertainty -hold $::env(PARTITION_HOLD_UNCERTAINTY) $partition_clock_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

source [file join [file dirname [info script]] after_repair.tcl]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

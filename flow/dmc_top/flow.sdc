# Flow constraints of the top

source $::env(FLOW_DIR)/flow.sdc

# The partitions' views give each scan enable pin the setup time of the
# enable tree inside the partition, and the enable also reaches the
# configuration clock's scan flops, under the crossing bound. Sign-off times
# these paths only in shift mode, where they have 8.5 ns (a tenth of the core
# clock, less the 4 ns input delay). Here they get that same budget, as a
# negative input delay: with the whole core cycle they missed by up to
# 420 ps, and repair after global routing spent its passes on them.
set_input_delay {*}$core -max -7250 [get_ports {scan_en scan_mode}]

# The long clock nets to the partitions' clock pins, estimated at placement,
# arrive later once routed (58 ps at u_port2 between the tree and global
# routing), and every path into a partition loses that much hold. The paths
# that a partition's clock pin captures get that margin here, in the flow
# only; the top's own registers keep the flow's hold margin, which on every
# endpoint had put about 8,900 hold buffers into the top.
set_clock_uncertainty -hold 40 [get_pins {u_port0/core_clk u_port1/core_clk u_port2/core_clk u_port3/core_clk u_sched/core_clk}]

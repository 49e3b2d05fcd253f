# Flow constraints of the top

source $::env(FLOW_DIR)/flow.sdc

# The partitions' views give each scan enable pin the setup time of the
# enable tree inside the partition, and the enable also reaches the
# configuration clock's scan flops, under the crossing bound. Sign-off holds
# scan_en and scan_mode by case analysis in both modes, so this budget only
# guides the flow. It is the shift mode's: 6 ns after the 4 ns input delay
# of the 10 ns shift clock, given on the core clock as a negative input
# delay (1,250 - 6,000 ps). With the whole core cycle they missed by up to
# 420 ps, and repair after global routing spent its passes on them.
set_input_delay {*}$core -max -4750 [get_ports {scan_en scan_mode}]

# Hold into the partitions gets 40 ps more in the flow than in sign-off
# (PARTITION_HOLD_UNCERTAINTY, flow/dmc_top/config.mk). From
# the tree to the detailed route's extraction, the top's registers came 28 to
# 30 ps earlier at SS and FF in the fifth build, while the partitions' clock
# pins stayed within 8 ps of the tree's estimate (u_port0 7.5 ps later at FF),
# so every path from a register of the top into a partition lost up to
# 37.5 ps of hold once routed. That holds for inputs from the top's pins
# too, whose budgets count from the top's registers. The top's own registers
# keep the flow's hold margin.
set_clock_uncertainty -hold $::env(PARTITION_HOLD_UNCERTAINTY) [get_pins $::env(PARTITION_CLOCK_PINS)]

# The top's own registers fed from its input pins get 25 ps more hold in the
# flow. In the fifth build the hold repair left scan_in[20] 24.4 ps of slack
# on placement parasitics after the tree; the routed wires were faster than
# that estimate (the scan input buffer's net from 29.2 to 11.0 ps at FF), and
# sign-off found -4.6 ps.
set top_scan_in [get_ports [lmap chain {20 21 22} {format {scan_in[%d]} $chain}]]
set_input_delay {*}$core -min -25 [get_ports -filter "direction == input" dfi_*]
set_input_delay {*}$core -min -25 $top_scan_in
set_input_delay {*}$cfg -min -25 [get_ports {scan_in[23] cfg_req cfg_we cfg_addr* cfg_wdata*}]

# Flow constraints of the scheduler

source $::env(FLOW_DIR)/flow.sdc

# Fanout cap, in the flow only. In the fifth build one net of the request
# queue kept 103 loads on a BUFx10: placement and global routing estimated
# its slew inside the 20% margin, and the detailed route's extraction put
# its far loads at up to 352 ps against 320.
set_max_fanout 32 [current_design]

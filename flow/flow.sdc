# Flow constraints

# Read the functional mode of the level.
source $::env(FLOW_MODE_SDC)

# Free the scan controls, which the sign-off modes hold, so that the flow also
# times and repairs the shift and reset bypass paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Sign-off holds scan enable and the reset bypass by case analysis in both
# modes, so this budget only guides the flow. Give them the 1 ns that the
# shift budget leaves inside a partition at the 10 ns shift clock, as an
# input delay of 250 ps on the core clock. With the functional budget every
# scan enable pin failed, and repair worked on those paths instead of the
# real ones.
set_input_delay {*}$core -max 250 [get_ports {scan_en scan_mode}]

# The chain outputs are gated by scan_mode, which both sign-off modes hold, so
# the path from pin to pin never switches in operation. At the 1 ns budget it
# ended 140 ps short in the flow, against no path in sign-off.
set_false_path -from [get_ports scan_mode] -to [get_ports scan_out*]

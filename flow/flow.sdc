# Flow constraints

# Read the functional mode of the level.
source $::env(FLOW_MODE_SDC)

# Free the scan controls, which the sign-off modes hold, so that the flow also
# times and repairs the shift and reset bypass paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

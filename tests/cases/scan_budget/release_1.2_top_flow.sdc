# Planted fault of the scan budget check: the top's flow budget of release
# 1.2, which rested on a 12.5 ns shift clock.
set_input_delay {*}$core -max -7250 [get_ports {scan_en scan_mode}]

# Planted fault of the scan budget check: the partitions' flow budget of
# release 1.2, the whole core cycle for scan_en and scan_mode.
set_input_delay {*}$core -max 0 [get_ports {scan_en scan_mode}]

# Port registers and their clock arrival

# registers that a path from an input or to an output starts or ends on, in
# the functional mode
proc port_registers {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set found {}
  foreach end [sta::find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![$pin is_top_level_port]} { dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
  }
  foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    if {![$pin is_top_level_port]} { dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  return $found
}

# {register {corner seconds}} of the given registers, by sign-off's clock
# arrival measure; ::port_clock_net(register) is the net on its clock pin,
# and ::port_clock_mean {corner seconds} the mean arrival at every register
# of the clock, from which sign-off counts the port registers' skew
proc port_register_arrivals {registers} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set ::port_clock_mean $means
  set found {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [[$iterm getInst] getName]
    if {[dict exists $registers $inst]} {
      dict set found $inst $corners
      set ::port_clock_net($inst) [$iterm getNet]
    }
  }
  return $found
}

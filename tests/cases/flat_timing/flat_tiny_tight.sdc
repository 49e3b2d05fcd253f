# Flat timing check test constraints, with a period that no path between the parts meets

create_clock -name core_clk -period 40 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_input_delay -clock core_clk -max 10 [get_ports {data_in* rst_n}]
set_input_delay -clock core_clk -min 20 [get_ports {data_in* rst_n}]
set_output_delay -clock core_clk -max 10 [get_ports data_out*]
set_output_delay -clock core_clk -min 0 [get_ports data_out*]
set_load 4 [all_outputs]

create_clock -name clk -period 952 [get_ports clk]
set_input_delay -clock clk -max 475 [get_ports host_in]

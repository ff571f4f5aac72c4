create_clock -name clk -period 952 [get_ports clk]
set_input_delay -clock clk -max 534 [get_ports d_in]

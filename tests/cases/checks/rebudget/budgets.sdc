# CLOCK
create_clock -name clk -period 1000 [get_ports clk]

# PORT GROUPS
set spine_inputs [get_ports {in_a[*] in_none}]
set spine_outputs [get_ports {out_b}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min -20 $spine_outputs

# CLOCK
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, so shift paths are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

# PORT GROUPS
set spine_inputs [get_ports {rst_n scan_in[*] ing_valid ing_data[*] ing_first ing_last egr_ready}]
set spine_outputs [get_ports {scan_out[*] ing_ready ing_credit ing_credit_init egr_valid egr_data[*] egr_first egr_last}]
set channel_inputs [get_ports {chan_tx*_ready chan_rx*_valid chan_rx*_data[*] chan_rx*_first chan_rx*_last}]
set channel_outputs [get_ports {chan_tx*_valid chan_tx*_data[*] chan_tx*_first chan_tx*_last chan_rx*_ready}]

# DRIVES AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $spine_inputs $channel_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 [concat $spine_outputs $channel_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers (doc/constraints.rst).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 573 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 585 $spine_outputs
set_output_delay {*}$outside -min -30 $spine_outputs

set_input_delay {*}$outside -max 642 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 655 $channel_outputs
set_output_delay {*}$outside -min -30 $channel_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one typical view for every corner, so their own delays get twice the derate.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay -cell_check $srams

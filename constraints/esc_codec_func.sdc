# CLOCK
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, so shift paths are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

# PORT GROUPS
set spine_inputs [get_ports {rst_n ing_valid ing_data[*] ing_first ing_last egr_ready}]
set spine_handshakes [get_ports {ing_ready egr_valid}]
set spine_outputs [get_ports {ing_credit ing_credit_init egr_data[*] egr_first egr_last}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set channel_inputs [get_ports {chan_tx*_ready chan_rx*_valid chan_rx*_data[*] chan_rx*_first chan_rx*_last}]
set channel_outputs [get_ports {chan_tx*_valid chan_tx*_data[*] chan_tx*_first chan_tx*_last chan_rx*_ready}]

# DRIVES AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $spine_inputs $scan_inputs $channel_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 [concat $spine_handshakes $spine_outputs $scan_outputs $channel_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. They were set once from flat
# timing of the first routed assembly and are frozen (doc/constraints.rst).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 155 $spine_inputs
set_input_delay {*}$outside -min -40 $spine_inputs
set_output_delay {*}$outside -max 695 $spine_handshakes
set_output_delay {*}$outside -min 18 $spine_handshakes
set_output_delay {*}$outside -max 323 $spine_outputs
set_output_delay {*}$outside -min 18 $spine_outputs

# The scan ports carry no data in this mode, so they keep their floorplan budgets.
set_input_delay {*}$outside -max 573 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 585 $scan_outputs
set_output_delay {*}$outside -min -30 $scan_outputs

set_input_delay {*}$outside -max 534 $channel_inputs
set_input_delay {*}$outside -min -30 $channel_inputs
set_output_delay {*}$outside -max 594 $channel_outputs
set_output_delay {*}$outside -min -26 $channel_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one typical view for every corner, so their own delays get twice the derate.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay -cell_check $srams

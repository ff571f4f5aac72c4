# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds the scan enable high: every register loads its scan input, and clock gates pass.
set_case_analysis 1 [get_ports scan_en]

# PORT GROUPS
set data_inputs [get_ports {rst_n scan_in[*] ing_valid ing_data[*] ing_first ing_last egr_ready chan_tx*_ready chan_rx*_valid chan_rx*_data[*] chan_rx*_first chan_rx*_last}]
set data_outputs [all_outputs]

# DRIVES AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 $data_outputs

# PORT BUDGETS
# A fifth of the shift period outside, far above any path of the floorplan. Hold as in the
# functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min -30 $data_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one typical view for every corner, so their own delays get twice the derate.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay -cell_check $srams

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
# Budgets count from the clock arrival at one named register, the same register in every mode,
# corner and timer: a decoder lane register near the middle of the partition, within 2 ps of
# the mean clock arrival at SS and FF in the 1.05 GHz grade's routed partition. Before the tree
# is built the clock is ideal and the register adds nothing; once it is built the register
# must exist.
set reference_pin {u_decoder.gen_lane[2].u_lane.drain_data_q[0][14]$_DFFE_PP_/CLK}
if {[llength [get_pins -quiet $reference_pin]]} {
    set outside [list -clock clk -reference_pin [get_pins $reference_pin]]
} elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    error "the reference register $reference_pin is missing"
} else {
    set outside [list -clock clk]
}
# With the tree built the clocks are propagated, so that the budgets follow it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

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

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds the scan enable high: every register loads its scan input, and clock gates pass.
set_case_analysis 1 [get_ports scan_en]

# PORT GROUPS
set data_inputs [get_ports {rst_n scan_in[*] host_in_valid host_in_data[*] host_in_first host_in_last host_out_ready chan_tx*_ready chan_rx*_valid chan_rx*_data[*] chan_rx*_first chan_rx*_last}]
set data_outputs [all_outputs]

# DRIVES AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 $data_outputs

# PORT BUDGETS
# A fifth of the shift period outside, far above any path of the floorplan, 5 ps wider on both
# sides for the named register's offset from the mean clock arrival. Hold as in the functional
# mode.
# Budgets count from the clock arrival at one named register, the same register in every mode,
# corner and timer: a spine egress register, the one nearest the mean clock arrival at TT in the
# 1.05 GHz grade's routed top. Before the tree is built the clock is ideal and the register
# adds nothing; once it is built the register must exist.
set reference_pin {g_lane[1].u_egress.in_packet$_DFFE_PP_/CLK}
if {[llength [get_pins -quiet $reference_pin]]} {
    set outside [list -clock clk -reference_pin [get_pins $reference_pin]]
} elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    error "the reference register $reference_pin is missing"
} else {
    set outside [list -clock clk]
}
# With the tree built the clocks are propagated, so that the budgets follow it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

set_input_delay {*}$outside -max 2005 $data_inputs
set_input_delay {*}$outside -min -5 $data_inputs
set_output_delay {*}$outside -max 2005 $data_outputs
set_output_delay {*}$outside -min -5 $data_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the partitions have one typical view for every corner, so their own delays
# get twice the derate.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay -cell_check $srams

# CLOCK
create_clock -name clk -period 833 [get_ports clk]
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
# The 1.2 GHz grade's budgets, set once from flat timing of the grade's first routed assembly
# (run R54) and frozen (doc/constraints.rst, 1.2 GHz grade).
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

set_input_delay {*}$outside -max 219 $spine_inputs
set_input_delay {*}$outside -min 34 $spine_inputs
set_output_delay {*}$outside -max 451 $spine_handshakes
set_output_delay {*}$outside -min -35 $spine_handshakes
set_output_delay {*}$outside -max 136 $spine_outputs
set_output_delay {*}$outside -min -73 $spine_outputs

# The scan ports carry no data in this mode, but their chains reach the first scan flop
# through a lockup latch in half a cycle, which the flat run showed the partition must meet.
# Their minimum stays at the floorplan's 0 ps, since sign-off's budgets allow no input
# minimum above the spine inputs'.
set_input_delay {*}$outside -max 614 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 509 $scan_outputs
set_output_delay {*}$outside -min -48 $scan_outputs

set_input_delay {*}$outside -max 488 $channel_inputs
set_input_delay {*}$outside -min -11 $channel_inputs
set_output_delay {*}$outside -max 456 $channel_outputs
set_output_delay {*}$outside -min -37 $channel_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one typical view for every corner, so their own delays get twice the derate.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay -cell_check $srams

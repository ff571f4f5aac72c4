# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, so shift paths are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

# PORT GROUPS
set host_inputs [get_ports {host_in_valid host_in_data[*] host_in_first host_in_last host_out_ready}]
set host_outputs [get_ports {host_in_ready host_in_credit[*] host_in_credit_init host_out_valid host_out_data[*] host_out_first host_out_last}]
set reset_input [get_ports rst_n]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set channel_inputs [get_ports {chan_tx*_ready chan_rx*_valid chan_rx*_data[*] chan_rx*_first chan_rx*_last}]
set channel_outputs [get_ports {chan_tx*_valid chan_tx*_data[*] chan_tx*_first chan_tx*_last chan_rx*_ready}]

# DRIVES AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $host_inputs $reset_input $scan_inputs $channel_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 [concat $host_outputs $scan_outputs $channel_outputs]

# PORT BUDGETS
# The host buffer sits across the die, the LDPC engines just beyond the die edge. The reset
# comes in beside the host ports and takes their budget. Every budget is 5 ps wider than the
# specification's on both sides, because sign-off counts it from the mean clock arrival and
# this file from the named register below, which must stay within 5 ps of that mean at every
# corner (make check-reference-offset).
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

set_input_delay {*}$outside -max 480 [concat $host_inputs $reset_input]
set_input_delay {*}$outside -min -5 [concat $host_inputs $reset_input]
set_output_delay {*}$outside -max 480 $host_outputs
set_output_delay {*}$outside -min -5 $host_outputs

# Nothing samples the scan ports in this mode, because the tester strobes them in the shift
# mode only. They get 100 ps outside, which keeps each chain's last wire, from the north-west
# partition to the south edge, within one cycle.
set_input_delay {*}$outside -max 105 $scan_inputs
set_input_delay {*}$outside -min -5 $scan_inputs
set_output_delay {*}$outside -max 105 $scan_outputs
set_output_delay {*}$outside -min -5 $scan_outputs

set_input_delay {*}$outside -max 405 $channel_inputs
set_input_delay {*}$outside -min -5 $channel_inputs
set_output_delay {*}$outside -max 405 $channel_outputs
set_output_delay {*}$outside -min -5 $channel_outputs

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

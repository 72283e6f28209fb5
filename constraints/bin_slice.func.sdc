# The core period in ps is 1176 for the 850 MHz grade. A faster grade sets
# CORE_PERIOD, and every bound of one core period below follows it.
set core_period 1176
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# the layout flow may set ::scan_en_free to 1, so that repair sees the shift paths too
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
    # functional mode: scan_en is low, so the scan muxes pass D and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file macros have only a typical view, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every slice port is registered on both sides of the boundary. The slice
# keeps 426 ps of each period for its own register and wire to the pin, and
# the top takes the rest, 750 ps at 850 MHz.
set slice_port_delay [expr {$core_period - 426}]

# west edge: broadcast, reset and slice number from the top, window release to it
set west_inputs [get_ports {rst_n slice_id[*] bcast_valid bcast_prim[*] bcast_box[*] bcast_flags[*]}]
set_input_delay {*}$outside -max $slice_port_delay $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $slice_port_delay [get_ports window_free]
set_output_delay {*}$outside -min 0 [get_ports window_free]

# east edge: records to the east output stage, credits back
set east_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max $slice_port_delay $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max $slice_port_delay [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# scan, from and to the south pins of the top
set scan_delay [expr {0.75 * [get_property [get_clocks core_clk] period]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

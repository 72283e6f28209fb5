# The core period in ps is 1176 for the 850 MHz grade. A faster grade sets
# CORE_PERIOD, and the bounds of one functional core period follow it.
set core_period 1176
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# shift mode: scan_en is high, so only the chains are timed and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# west edge: primitives in, credits out
set west_inputs [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$core_outside -max 470 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 470 [get_ports prim_credit]
set_output_delay {*}$core_outside -min 0 [get_ports prim_credit]

# east edge: raster engine ports
set east_outputs [get_ports {rast*_valid rast*_data[*]}]
set_output_delay {*}$core_outside -max 590 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set_input_delay {*}$core_outside -max 590 [get_ports rast*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rast*_ready]

# north edge: AHB-Lite slave
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$ahb_outside -max 1100 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1100 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# south edge: scan, chain 35 on hclk and the others on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set core_scan_delay [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set ahb_scan_delay [expr {0.4 * [get_property [get_clocks hclk] period]}]
set_input_delay {*}$ahb_outside -max $ahb_scan_delay [get_ports {scan_in[35]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[35]}]
set_input_delay {*}$ahb_outside -max $ahb_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$ahb_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ahb_outside -max $ahb_scan_delay [get_ports {scan_out[35]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[35]}]

# core_rst_n gets a zero input delay only so that the bound below has a start point
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]

# core_rst_n may change at any time and feeds only the first stage of its synchronizer, so it gets a bound of one functional core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# no hold check on the asynchronous reset pin
set_false_path -hold -from [get_ports core_rst_n]

# requests cross as four-phase levels into two-flop synchronizers. The clear flag goes with the snapshot request, and the core takes it only after the request's rise has passed its synchronizer, so one functional core period bounds each path.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
# no hold check from hclk to core_clk, because the clocks are asynchronous
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# acknowledges and the core reset level cross as levels into two-flop synchronizers. The held snapshot leaves with its acknowledge's rise and is copied only after the acknowledge's fall has passed its synchronizer, so the same bound holds this way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
# no hold check from core_clk to hclk, because the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

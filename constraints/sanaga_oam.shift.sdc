# Sanaga-OAM scan shift mode

# shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Select the reset bypass, so every register's reset comes straight from rst_n. scan_en stays free and
# is timed as an input.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] sanaga_oam.common.sdc]

# scan chains
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ahb_outside -max 10.0 $ahb_scan_in
set_input_delay {*}$ahb_outside -min 0.0 $ahb_scan_in
set_output_delay {*}$ahb_outside -max 10.0 $ahb_scan_out
set_output_delay {*}$ahb_outside -min 0.0 $ahb_scan_out

# scan enable
set_input_delay {*}$core_outside 0.0 [get_ports scan_en]
# scan_en reaches the registers of both clocks, so a budget on either clock would make its paths to the
# other one a crossing. It gets a bound from the pin instead.
set_max_delay $core_bound -from [get_ports scan_en]

# functional ports
set core_inputs [get_ports {ing_* fwd_ready egr_tready}]
set core_outputs [get_ports {fwd_valid fwd_data* egr_tvalid egr_tdata* egr_tkeep* egr_tlast egr_tuser*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$core_outside 0.0 $core_inputs
set_output_delay {*}$core_outside 0.0 $core_outputs
set_input_delay {*}$ahb_outside 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside 0.0 $ahb_outputs
set functional_inputs [concat $core_inputs $ahb_inputs]
set functional_outputs [concat $core_outputs $ahb_outputs]
# While the chains shift, the tester holds the functional inputs still and ignores the functional
# outputs, so these ports get a bound in place of a budget.
set_max_delay $core_bound -from $functional_inputs
set_max_delay $core_bound -to $functional_outputs

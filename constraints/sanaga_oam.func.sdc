# Sanaga-OAM functional mode

# core clock
# A speed grade sets core_period and core_bound before it sources this file.
if {![info exists core_period]} {
    set core_period 9.615
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold the test controls in their functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] sanaga_oam.common.sdc]

# frame ingress
set_input_delay {*}$core_outside -max 3.8 [get_ports ing_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports ing_*]

# forwarding update
set_input_delay {*}$core_outside -max 4.3 [get_ports fwd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports fwd_ready]
set_output_delay {*}$core_outside -max 4.3 [get_ports {fwd_valid fwd_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {fwd_valid fwd_data*}]

# message egress
set_input_delay {*}$core_outside -max 3.8 [get_ports egr_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports egr_tready]
set egress_outputs [get_ports {egr_tvalid egr_tdata* egr_tkeep* egr_tlast egr_tuser*}]
set_output_delay {*}$core_outside -max 3.8 $egress_outputs
set_output_delay {*}$core_outside -min 0.0 $egress_outputs

# provisioning
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$ahb_outside -max 9.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# scan ports
set_input_delay {*}$core_outside 0.0 $core_scan_in
set_output_delay {*}$core_outside 0.0 $core_scan_out
set_input_delay {*}$ahb_outside 0.0 $ahb_scan_in
set_output_delay {*}$ahb_outside 0.0 $ahb_scan_out
# With scan_en low, scan_in reaches only deselected scan inputs and scan_out only shows a register that
# nothing outside reads, so these ports get a bound in place of a budget.
set_max_delay $core_bound -from [get_ports scan_in*]
set_max_delay $core_bound -to [get_ports scan_out*]

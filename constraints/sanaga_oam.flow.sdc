# Sanaga-OAM constraints for the layout flow

source [file join [file dirname [info script]] sanaga_oam.func.sdc]

# Leave scan_en free in the flow, so that hold repair also covers the shift paths into the scan inputs,
# which mode func switches off. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

# Bound scan_en as mode shift does. Mode func holds it still, so without this bound repair would leave its
# tree to every scan flop as long as the slew limit allows.
set_input_delay {*}$core_outside 0.0 [get_ports scan_en]
set_max_delay $core_bound -from [get_ports scan_en]

# Leave test_mode free too, so that repair also times rst_n through the reset bypass to every reset pin,
# which mode shift selects and bounds like the synchronizer's input.
unset_case_analysis [get_ports test_mode]

# Sanaga-OAM constraints shared by the modes

# Propagate the clocks once the tree is built, so that the budgets count from it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
# A block timing view is written without the driving cell, which it would count into every arc.
if {![info exists ::sanaga_block_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their own delays take 10%.
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# slew limit
# The kit gives the SRAM address and mask pins a 0.04 ns limit that no cell meets. OpenSTA takes a limit
# only on the design, its ports and clocks, so the design's 0.75 ns stands for those pins as well.
set_max_transition 0.75 [current_design]

# Paths that get a bound in place of a budget are held to one core period, rounded down.
if {![info exists core_bound]} {
    set core_bound 9.6
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# scan chains, chain 15 holding the hclk registers and the others the clk registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ahb_scan_in [get_ports {scan_in[15]}]
set ahb_scan_out [get_ports {scan_out[15]}]

# core reset
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
# rst_n is asserted at any time and released through a synchronizer, so it gets a bound in place of a
# budget and no hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AHB reset
set_input_delay {*}$ahb_outside 0.0 [get_ports hresetn]
# hresetn is asserted at any time and released by the system on an hclk edge. Bound it like rst_n, which
# leaves the release at least 10 ns of the 20 ns hclk period before the next edge, and drop its hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clock crossings
# The AHB bridge hands requests over by a four-phase handshake with the data held until the acknowledge
# returns. Bound the crossing paths to one core period, so that data and request arrive together, and
# drop their hold checks, which mean nothing between unrelated clocks.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and the read data return the same way.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

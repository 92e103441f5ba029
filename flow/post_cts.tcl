# Trees below the taps, and timing repair on the built tree

source [file join [file dirname [info script]] clock_local_trees.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] units.tcl]
set block [ord::get_db_block]
puts "regions: [sanaga_join_regions $block] clock tree cells joined the region they stand in"
detailed_placement

# Read the constraints again, so that port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

# Compare the SRAMs' clock arrival with the mean of the registers'. A macro clocked far ahead of the flops
# that feed it costs those paths setup and its inputs hold buffers, so stop at more than 0.5 ns.
source [file join [file dirname [info script]] clock_arrivals.tcl]
foreach corner {slow fast} {
    set mean [mean_of [dict values [clock_arrivals [register_clock_pins clk] clk $corner]]]
    set macros [dict values [clock_arrivals [macro_clock_pins] clk $corner]]
    set earliest [tcl::mathfunc::min {*}$macros]
    set latest [tcl::mathfunc::max {*}$macros]
    puts [format "clock tree: %s corner, registers at %.3f ns on average, %d SRAM clock pins at %.3f to %.3f ns" \
        $corner $mean [llength $macros] $earliest $latest]
    if {$mean - $earliest > 0.5} {
        error "clock tree: an SRAM is clocked [format %.3f [expr {$mean - $earliest}]] ns before the registers"
    }
}

# Repair setup to a margin on the built tree, since the registers at the ports now stand within a few
# tenths of a nanosecond of the mean arrival, either side, and their budgets count from that mean.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
puts "regions: [sanaga_join_regions $block] repair cells joined the region they stand in"
detailed_placement
check_placement -verbose

# Drop the unit regions, which have placed the units and their trees. The repairs after routing add cells
# of no group, which legalization would push out of every region.
sanaga_drop_regions $block

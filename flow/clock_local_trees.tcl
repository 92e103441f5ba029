# Trees below the taps

set block [ord::get_db_block]
set gate_cells $::env(CLOCK_GATE_CELLS)
set builder_options $::env(CLOCK_BUILDER_OPTIONS)

# Build the trees behind the clock gates first, so that the tap trees see the delay behind each gate and
# clock the gates earlier than the plain registers by that much.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match $gate_cells [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend gated_nets [[$iterm getNet] getName] }
    }
}
puts "clock tree: trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis -clk_nets $gated_nets {*}$builder_options

# Build the local trees below the taps.
set local_nets {}
foreach tap [get_cells clk_tap_*] {
    lappend local_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]]
}
puts "clock tree: local trees below [llength $local_nets] taps"
clock_tree_synthesis -clk_nets $local_nets {*}$builder_options

# Balance the taps of each spine against each other: the tree builder reads the delay below each tap and
# puts a delay buffer in front of each early one. The spine wire itself stays as placed.
estimate_parasitics -placement
set spine_nets {}
foreach spine [get_cells clk_spine_*] {
    set net [get_nets -of_objects [get_pins -of_objects $spine -filter "direction == output"]]
    unset_dont_touch $net
    lappend spine_nets [get_full_name $net]
}
puts "clock tree: balancing the taps of [llength $spine_nets] spines"
clock_tree_synthesis -clk_nets $spine_nets -max_skew $::env(CLOCK_SPINE_SKEW) {*}$builder_options

# Route the trunk with twice the spacing of its layers, since its wires are the longest of the tree and
# a neighbour's edge would move every register behind them.
create_ndr -name clock_trunk -spacing *2
foreach trunk [get_cells {clk_root_* clk_split}] {
    assign_ndr -ndr clock_trunk -net [get_full_name [get_nets -of_objects [get_pins -of_objects $trunk -filter "direction == output"]]]
}

# Bring the four spines to one mean arrival: step the driver of each early spine down to the weaker
# inverter that puts its registers' mean nearest the latest spine's. The tree builder balances the taps
# of one spine, but each spine's pace is set by its own deepest tap.
# A cell that leaves any pin of the spine's net, or of the pins given, slower than CLOCK_STEP_SLEW at the
# placement's estimate is passed over, here and for the SRAM taps below: without the bound, a trial layout
# of the grade stepped the south spine of band 2 down to an inverter that left its balancing buffers at
# 0.836 ns once routed, against the 0.75 ns limit.
source [file join [file dirname [info script]] clock_arrivals.tcl]
proc step_slew {cell {pins {}}} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set worst 0.0
    foreach pin [concat $pins [get_pins -of_objects $net -filter "direction == input"]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
estimate_parasitics -placement
set spine_sinks [dict create]
set spine_means [dict create]
foreach spine [get_cells clk_spine_*] {
    set name [get_full_name $spine]
    dict set spine_sinks $name [clock_sinks_below [get_nets -of_objects [get_pins $name/Y]]]
    dict set spine_means $name [mean_of [dict values [clock_arrivals [dict get $spine_sinks $name] clk slow]]]
}
set target [tcl::mathfunc::max {*}[dict values $spine_means]]
foreach name [dict keys $spine_means] {
    set chosen [list [get_property [get_cells $name] ref_name] [expr {$target - [dict get $spine_means $name]}] \
        [step_slew [get_cells $name]]]
    unset_dont_touch [get_cells $name]
    foreach cell $::env(CLOCK_SPINE_INVERTERS) {
        replace_cell [get_cells $name] $cell
        set mean [mean_of [dict values [clock_arrivals [dict get $spine_sinks $name] clk slow]]]
        set slew [step_slew [get_cells $name]]
        if {$slew <= $::env(CLOCK_STEP_SLEW) && abs($target - $mean) < abs([lindex $chosen 1])} {
            set chosen [list $cell [expr {$target - $mean}] $slew]
        }
    }
    replace_cell [get_cells $name] [lindex $chosen 0]
    set_dont_touch [get_cells $name]
    puts [format "clock tree: %s was %.3f ns ahead of the latest spine, %s leaves %.3f ns at a slew of %.3f ns" $name \
        [expr {$target - [dict get $spine_means $name]}] {*}$chosen]
}

# Bring each SRAM clock pin toward the registers' mean arrival: step the pin's tap down to the weaker buffer
# that puts the pin nearest the mean. The balance of a spine counts each tap's own tree, but a pin at the
# end of a long wire from the spine still came out up to 0.2 ns from the registers either way. Before the
# slew bound a delay buffer on PB5's port-1 wire read 0.698 ns at the estimate and 0.756 ns once routed.
estimate_parasitics -placement
set register_mean [mean_of [dict values [clock_arrivals [register_clock_pins clk] clk slow]]]
foreach tap [get_cells clk_tap_*_sram*] {
    set name [get_full_name $tap]
    set pins [clock_sinks_below [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]]
    set first [mean_of [dict values [clock_arrivals $pins clk slow]]]
    set chosen [list [get_property $tap ref_name] [expr {$first - $register_mean}] [step_slew $tap $pins]]
    unset_dont_touch $tap
    foreach cell $::env(CLOCK_SRAM_TAP_CELLS) {
        replace_cell $tap $cell
        set offset [expr {[mean_of [dict values [clock_arrivals $pins clk slow]]] - $register_mean}]
        set slew [step_slew $tap $pins]
        if {$slew <= $::env(CLOCK_STEP_SLEW) && abs($offset) < abs([lindex $chosen 1])} {
            set chosen [list $cell $offset $slew]
        }
    }
    replace_cell $tap [lindex $chosen 0]
    set_dont_touch $tap
    puts [format "clock tree: %s was %+.3f ns from the register mean, %s leaves %+.3f ns at a slew of %.3f ns" $name \
        [expr {$first - $register_mean}] {*}$chosen]
}

# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
# Slew is repaired to ECO_SLEW_MARGIN percent under each limit: the sign-off's extraction reads some nets'
# capacitance up to 30% above this extraction's (ratio 1.16 at the 99th percentile over the final
# revision's nets), and read a pin that this one put 9% under the 0.75 ns limit 4% over it.
set slew_margin $::env(ECO_SLEW_MARGIN)

# Extract the slow corner with the kit's maximum rules and the fast corner with its minimum rules, as
# sign-off does, and hand both to the timer.
proc extract_corners {stem} {
    foreach corner {slow fast} rules [list $::env(RCX_RULES_SLOW) $::env(RCX_RULES_FAST)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
    }
}

# Print setup and hold slack at each corner and the slew and load violations, and return the count of
# corners that miss a margin, with one more where a limit is broken.
proc report_corners {label} {
    set missing 0
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    set slew_room [expr {100.0 * [sta::max_slew_check_slack_limit]}]
    puts [format "eco: %s slew violations %d, capacitance violations %d, least slew room %.1f%% of the limit" \
        $label $slews $loads $slew_room]
    if {$slews + $loads || $slew_room < $::slew_margin} { incr missing }
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "eco: %-6s %-4s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $label $corner \
            $setup [total_negative_slack -max -corner $corner] $hold [total_negative_slack -min -corner $corner]]
        if {$setup < $::setup_margin || $hold < $::hold_margin} { incr missing }
    }
    return $missing
}

# Return each instance's master and place, to find what the repair changed.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

extract_corners 5_4_eco_before
if {![report_corners routed]} {
    puts "eco: the routed layout meets setup by $setup_margin ns and hold by $hold_margin ns at both corners and every limit; nothing to repair"
} else {
    # Open the layout for edits without its fillers, which repair and legalization need the room of.
    remove_fillers
    set before [cell_states $block]
    global_route -start_incremental

    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    detailed_placement
    check_placement -verbose

    # Take the wires off every net of a new, resized or moved cell, so that the router builds them again
    # rather than keeping stubs that end where a pin used to be.
    set changed {}
    set after [cell_states $block]
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
    global_route -end_incremental

    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

    # Route again the nets whose new wires break the antenna rules.
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extract_corners 5_4_eco_after
    report_corners eco
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
report_design_area

# Hand the layout to the final report as the fill stage's result.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

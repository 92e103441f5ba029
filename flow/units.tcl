# Unit regions of the floorplan

# Return the unit that a register's name places it in, or "" for one that stands by its pins instead:
# the SRAM wrappers' registers, which sit at their macro's pins, and the reset synchronizer, which the
# grade fixes at the centre of the core.
proc sanaga_register_unit {name} {
    if {[string match *.u_bank.* $name] || [string match u_reset_sync.* $name]} {
        return ""
    }
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^u_([a-z]+)} $name -> unit]} {
        return $unit
    }
    return ""
}

# Return the instances of the registers next to a port, which stand by their pins: those whose data input
# an input port reaches, or whose output drives an output port, directly or through buffers and inverters
# that the repairs add after the floorplan. Clocks, resets and scan controls, whose nets reach far more pins,
# are left out, and so are the scan ports, which the stitching joins to the registers that end the chains.
proc sanaga_port_registers {block} {
    set repeater {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv)[a-z0-9]*_}
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[string match scan_* [$bterm getName]]} continue
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
        set nets [list $net]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            set net [lindex $nets $index]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isSequential]} {
                    if {([$bterm getIoType] eq "INPUT" && $pin eq "D") || ([$bterm getIoType] eq "OUTPUT" && $pin in {Q Q_N})} {
                        lappend found $inst
                    }
                    continue
                }
                if {![regexp $repeater [$master getName]]} continue
                # follow an input port forward and an output port back
                set forward [expr {[$bterm getIoType] eq "INPUT"}]
                if {$forward != [$iterm isInputSignal]} continue
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND} || $other_net in $nets} continue
                    if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} { lappend nets $other_net }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Return the regions of the plan as a list of {name units boxes}, each box {x0 y0 x1 y1} in microns, from
# the macro places. Band 1 holds lanes 0 to 3 beside their banks, the parser level with column B's middle
# channel and the bridge at the north end. Band 2 holds lanes 4 to 7 on the west, two above and two below a
# middle slot level with column B's middle channel, whose east half holds the register unit, and the update
# unit and the engine in a column against column C. The arbiter and the time base have no region, and the
# middle slot's west half and a strip of band 1 along column B are left free for them.
proc sanaga_unit_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set halo $::env(MACRO_HALO)
    set strip $::env(FACE_STRIP)
    set gap $::env(UNIT_REGION_GAP)
    set groups [sanaga_macro_groups]

    # bands between the columns, clear of the halos and of the strips along the pin faces
    lassign [sanaga_column_box A] - - a_east -
    lassign [sanaga_column_box B] b_west - b_east -
    lassign [sanaga_column_box C] c_west - - -
    set faces [dict create]
    foreach column {A B C} {
        dict set faces $column [expr {[[lindex [dict get $groups $column] 1] getOrient] in {R0 MX} ? "west" : "east"}]
    }
    set band1_x0 [expr {$a_east + $halo + ([dict get $faces A] eq "east" ? $strip : 0)}]
    set band1_x1 [expr {$b_west - $halo - ([dict get $faces B] eq "west" ? $strip : 0)}]
    set band2_x0 [expr {$b_east + $halo + ([dict get $faces B] eq "east" ? $strip : 0)}]
    set band2_x1 [expr {$c_west - $halo - ([dict get $faces C] eq "west" ? $strip : 0)}]

    # channel heights of each column, north to south
    set channels [dict create A {} B {} C {}]
    foreach channel [sanaga_channels] {
        lassign $channel column x0 y0 x1 y1
        dict lappend channels $column [list $y0 $y1]
    }
    lassign [dict get $channels A] a_top a_middle a_bottom
    lassign [dict get $channels B] b_top b_middle b_bottom
    set a_top_middle [expr {([lindex $a_top 0] + [lindex $a_top 1]) / 2}]
    set a_bottom_middle [expr {([lindex $a_bottom 0] + [lindex $a_bottom 1]) / 2}]
    lassign $b_middle b_middle_y0 b_middle_y1
    lassign [dict get $groups A] pb0

    # band 1: each lane over its bank and half the channel that its read port faces, and the parser level
    # with column B's middle channel; lanes 1 and 2 and the parser leave a strip along column B free for the
    # arbiter and the time base
    set x0 $band1_x0
    set x1 $band1_x1
    set middle_x1 [expr {$x1 - $::env(FREE_STRIP_WIDTH) - $gap}]
    set bridge_y0 [expr {[lindex [sanaga_box $pb0] 3] - $::env(BRIDGE_REGION_DEPTH)}]
    set parser_y0 [expr {($b_middle_y0 + $b_middle_y1 - $::env(PARSER_REGION_DEPTH)) / 2}]
    set parser_y1 [expr {$parser_y0 + $::env(PARSER_REGION_DEPTH)}]
    set regions {}
    lappend regions [list bridge {bridge} [list [list $x0 $bridge_y0 $x1 $core_y1]]]
    lappend regions [list lane0 {lane0} [list [list $x0 [expr {$a_top_middle + $gap / 2}] $x1 [expr {$bridge_y0 - $gap}]]]]
    lappend regions [list lane1 {lane1} [list [list $x0 [expr {$parser_y1 + $gap}] $middle_x1 [expr {$a_top_middle - $gap / 2}]]]]
    lappend regions [list parser {parser} [list [list $x0 $parser_y0 $middle_x1 $parser_y1]]]
    lappend regions [list lane2 {lane2} [list [list $x0 [expr {$a_bottom_middle + $gap / 2}] $middle_x1 [expr {$parser_y0 - $gap}]]]]
    lappend regions [list lane3 {lane3} [list [list $x0 $core_y0 $x1 [expr {$a_bottom_middle - $gap / 2}]]]]

    # band 2: lanes 4 and 5 above the middle slot and lanes 6 and 7 below it, between the switchover tables;
    # the register unit in the middle slot's east half; the update unit and the engine against column C
    lassign [dict get $groups SW] north south
    set top [expr {[lindex [sanaga_box $north] 1] - $halo}]
    set bottom [expr {[lindex [sanaga_box $south] 3] + $halo}]
    set engine_x0 [expr {$band2_x1 - $::env(ENGINE_COLUMN_WIDTH)}]
    set lanes_x1 [expr {$engine_x0 - $gap}]
    set middle_y0 [expr {$b_middle_y0 - $::env(MIDDLE_SLOT_REACH)}]
    set middle_y1 [expr {$b_middle_y1 + $::env(MIDDLE_SLOT_REACH)}]
    set regs_x0 [expr {($band2_x0 + $lanes_x1 + $gap) / 2}]
    set upper [expr {($middle_y1 + $gap + $top) / 2}]
    set lower [expr {($middle_y0 - $gap + $bottom) / 2}]
    lappend regions [list lane4 {lane4} [list [list $band2_x0 [expr {$upper + $gap / 2}] $lanes_x1 $top]]]
    lappend regions [list lane5 {lane5} [list [list $band2_x0 [expr {$middle_y1 + $gap}] $lanes_x1 [expr {$upper - $gap / 2}]]]]
    lappend regions [list lane6 {lane6} [list [list $band2_x0 [expr {$lower + $gap / 2}] $lanes_x1 [expr {$middle_y0 - $gap}]]]]
    lappend regions [list lane7 {lane7} [list [list $band2_x0 $bottom $lanes_x1 [expr {$lower - $gap / 2}]]]]
    lappend regions [list regs {regs} [list [list $regs_x0 $middle_y0 $lanes_x1 $middle_y1]]]
    set update_y0 [expr {$top - $::env(UPDATE_REGION_DEPTH)}]
    lappend regions [list update {update} [list [list $engine_x0 $update_y0 $band2_x1 $top]]]
    lappend regions [list engine {engine} [list [list $engine_x0 $bottom $band2_x1 [expr {$update_y0 - $gap}]]]]

    # Shrink each box onto the sites and rows, so that no cell can stand across a region's edge.
    set row [lindex [$block getRows] 0]
    lassign [$row getOrigin] origin_x origin_y
    set site [expr {double([[$row getSite] getWidth]) / $dbu}]
    set height [expr {double([[$row getSite] getHeight]) / $dbu}]
    set origin_x [expr {double($origin_x) / $dbu}]
    set origin_y [expr {double($origin_y) / $dbu}]
    set snapped {}
    foreach entry $regions {
        lassign $entry name units boxes
        set shrunk {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set x0 [expr {$origin_x + ceil(($x0 - $origin_x) / $site - 1e-6) * $site}]
            set x1 [expr {$origin_x + floor(($x1 - $origin_x) / $site + 1e-6) * $site}]
            set y0 [expr {$origin_y + ceil(($y0 - $origin_y) / $height - 1e-6) * $height}]
            set y1 [expr {$origin_y + floor(($y1 - $origin_y) / $height + 1e-6) * $height}]
            lappend shrunk [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000.0) / 1000.0} }]
        }
        lappend snapped [list $name $units $shrunk]
    }
    return $snapped
}

# Return the plan with each region's boxes shrunk about their centres, so that they hold the registers of
# the region's units at the given density and leave the rest of the region to the logic.
proc sanaga_register_boxes {block plan density} {
    set dbu [$block getDbUnitsPerMicron]
    set port_registers [sanaga_port_registers $block]
    set area [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || $inst in $port_registers} continue
        set unit [sanaga_register_unit [$inst getName]]
        if {$unit eq ""} continue
        dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set row [lindex [$block getRows] 0]
    lassign [$row getOrigin] origin_x origin_y
    set site [expr {double([[$row getSite] getWidth]) / $dbu}]
    set height [expr {double([[$row getSite] getHeight]) / $dbu}]
    set origin_x [expr {double($origin_x) / $dbu}]
    set origin_y [expr {double($origin_y) / $dbu}]
    set shrunk {}
    foreach entry $plan {
        lassign $entry name units boxes
        set needed 0.0
        foreach unit $units { if {[dict exists $area $unit]} { set needed [expr {$needed + [dict get $area $unit] / $density}] } }
        set total [tcl::mathop::+ 0.0 {*}[lmap box $boxes { lassign $box x0 y0 x1 y1; expr {($x1 - $x0) * ($y1 - $y0)} }]]
        set scale [expr {min(1.0, sqrt($needed / $total))}]
        set new {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            set w [expr {($x1 - $x0) * $scale / 2}]
            set h [expr {($y1 - $y0) * $scale / 2}]
            set bx0 [expr {$origin_x + ceil(($cx - $w - $origin_x) / $site - 1e-6) * $site}]
            set bx1 [expr {$origin_x + floor(($cx + $w - $origin_x) / $site + 1e-6) * $site}]
            set by0 [expr {$origin_y + ceil(($cy - $h - $origin_y) / $height - 1e-6) * $height}]
            set by1 [expr {$origin_y + floor(($cy + $h - $origin_y) / $height + 1e-6) * $height}]
            lappend new [lmap value [list $bx0 $by0 $bx1 $by1] { expr {round($value * 1000.0) / 1000.0} }]
        }
        lappend shrunk [list $name $units $new]
    }
    return $shrunk
}

# Put each cell of no group that stands inside a region into that region's group, and return their count:
# the buffers of the repairs and the clock tree, and the spare clusters that stand wholly inside.
# Legalization holds a region's cells in it and every other cell out of it, so it would otherwise push them
# out of the region.
proc sanaga_join_regions {block} {
    set joined 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
            set bbox [$inst getBBox]
            if {[$inst isFixed]} {
                lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                set y0 [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                lassign [list $x0 $y0] x1 y1
            }
            foreach box $boxes {
                if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
    }
    return $joined
}

# Remove the regions and their groups.
proc sanaga_drop_regions {block} {
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}

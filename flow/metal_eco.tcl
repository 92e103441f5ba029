# Metal ECO on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(METAL_ECO_GATES)
set functions [dict create]
source $::env(METAL_ECO_NETS)
set held_layers $::env(METAL_ECO_HELD_LAYERS)
set report [open $::env(REPORTS_DIR)/metal_eco.rpt w]

# Count a net's wire shapes on the held layers; a via counts on its cut layer and both metals.
proc held_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set count 0
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            foreach layer [$via getBoxes] { lappend layers [[$layer getTechLayer] getName] }
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $::held_layers} {
                incr count
                break
            }
        }
    }
    return $count
}

# Resolve every source before any edit, so that pin: sources read the start layout's nets.
set outputs [dict create]
foreach {name group role pins output} $metal_gates { dict set outputs $output $name }
set sources [dict create]
foreach {name group role pins output} $metal_gates {
    foreach {pin source} $pins {
        if {[dict exists $outputs $source] || [dict exists $sources $source] || $source eq "=hi"} continue
        if {[regexp {^@(\w+)(-?)$} $source -> target inverse]} {
            set key [expr {$inverse eq "-" ? "inverse" : "equal"}]
            set candidates [dict get $functions $target $key]
            if {[llength $candidates] == 0} {
                error "metal eco: no net carries $source"
            }
            set chosen ""
            foreach candidate $candidates {
                set net [$block findNet $candidate]
                if {$net eq "NULL"} continue
                if {$chosen eq ""} { set chosen $net }
                if {[held_shapes $net] == 0} {
                    set chosen $net
                    break
                }
            }
            if {$chosen eq ""} { error "metal eco: no net of $source is in the layout" }
            dict set sources $source $chosen
        } elseif {[regexp {^pin:(.+)/([^/]+)$} $source -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "metal eco: no instance $inst_name" }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL"} { error "metal eco: $inst_name/$pin_name has no net" }
            dict set sources $source $net
        } else {
            set net [$block findNet $source]
            if {$net eq "NULL"} { error "metal eco: no net $source" }
            dict set sources $source $net
        }
    }
}
dict for {source net} $sources {
    puts $report [format "source %-48s %-40s held-layer shapes %d" $source [$net getName] [held_shapes $net]]
}

# Place of a net's driver, or of its first pin
proc net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set box [[[lindex [$net getITerms] 0] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of an instance
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clusters and their free spares by role
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare[0-9]+)_(\w+)$} [$inst getName] -> cluster role]} continue
    dict lappend clusters $cluster $role
}

# Give each group the nearest cluster that holds all its roles: nearest to the drivers of the group's sources
# from outside it, clock and reset aside, and to the pins that its outputs take over.
set group_cluster [dict create]
set used_clusters [dict create]
set groups {}
foreach {name group role pins output} $metal_gates {
    if {$group ni $groups} { lappend groups $group }
}
foreach group $groups {
    set roles {}
    set points {}
    foreach {name gate_group role pins output} $metal_gates {
        if {$gate_group ne $group} continue
        lappend roles $role
        foreach {pin source} $pins {
            if {$pin in {CLK RESET_B}} continue
            if {[dict exists $sources $source]} {
                lappend points [net_point [dict get $sources $source]]
            } elseif {[dict exists $outputs $source]} {
                # a source from a group already placed
                set other [lindex $metal_gates [expr {[lsearch -exact $metal_gates [dict get $outputs $source]] + 1}]]
                if {[dict exists $group_cluster $other]} {
                    lappend points [inst_point [$block findInst [dict get $group_cluster $other]_dff]]
                }
            }
        }
        # loads in a group already placed
        foreach {other_name other_group other_role other_pins other_output} $metal_gates {
            if {![dict exists $group_cluster $other_group]} continue
            foreach {pin source} $other_pins {
                if {$source eq $output} {
                    lappend points [inst_point [$block findInst [dict get $group_cluster $other_group]_dff]]
                }
            }
        }
        foreach {pin_path moved} $metal_moves {
            if {$moved ne $output} continue
            regexp {^(.+)/([^/]+)$} $pin_path -> inst_name pin_name
            lappend points [inst_point [$block findInst $inst_name]]
        }
    }
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    set target_x [expr {$sx / [llength $points]}]
    set target_y [expr {$sy / [llength $points]}]
    set best inf
    set chosen ""
    dict for {cluster present} $clusters {
        if {[dict exists $used_clusters $cluster]} continue
        set complete 1
        foreach role $roles {
            set index [lsearch -exact $present $role]
            if {$index < 0} {
                set complete 0
                break
            }
            set present [lreplace $present $index $index]
        }
        if {!$complete} continue
        lassign [inst_point [$block findInst ${cluster}_dff]] x y
        set distance [expr {hypot($x - $target_x, $y - $target_y)}]
        if {$distance < $best} {
            set best $distance
            set chosen $cluster
        }
    }
    if {$chosen eq ""} { error "metal eco: no cluster holds the spares of group $group" }
    dict set group_cluster $group $chosen
    dict set used_clusters $chosen 1
    puts $report [format "group %-6s %s, %.1f um from the centre of its sources (%.1f, %.1f)" $group $chosen \
        [expr {$best / $dbu}] [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]
}

proc free_pin {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        $iterm disconnect
    }
    return $net
}

# Touched nets, and those that lost a pin
set touched [dict create]
set lost [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
proc cut {net} {
    global lost
    touch $net
    if {$net ne "NULL"} { dict set lost [$net getName] 1 }
}
proc join_pin {iterm net} {
    $iterm connect $net
    touch $net
}

proc output_net {name} {
    global block
    if {![string match u_regs.* $name]} { set name metal1_$name }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# gates
foreach {name group role pins output} $metal_gates {
    set inst [$block findInst [dict get $group_cluster $group]_$role]
    if {$inst eq "NULL"} { error "metal eco: no spare $role in [dict get $group_cluster $group]" }
    $inst setDoNotTouch 0
    set box [$inst getBBox]
    puts $report [format "gate %-16s %-24s %-24s at (%.1f, %.1f)" $name [$inst getName] \
        [[$inst getMaster] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        set old [free_pin $iterm]
        cut $old
        if {$source eq "=hi"} {
            regexp {^(spare[0-9]+)_} [$inst getName] -> cluster
            set net [$block findNet ${cluster}_hi]
            $net setDoNotTouch 0
        } elseif {[dict exists $sources $source]} {
            set net [dict get $sources $source]
        } else {
            set net [output_net $source]
        }
        join_pin $iterm $net
        puts $report [format "  %-8s cut from %-16s joined to %s" $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [output_net $output]
        join_pin $iterm $net
        puts $report [format "  %-8s drives %s" [[$iterm getMTerm] getName] [$net getName]]
    }
}

# pins moved to a gate's output
foreach {pin_path output} $metal_moves {
    regexp {^(.+)/([^/]+)$} $pin_path -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old [free_pin $iterm]
    cut $old
    set net [output_net $output]
    join_pin $iterm $net
    puts $report [format "move %s cut from %s joined to %s" $pin_path [$old getName] [$net getName]]
}

# tie cells turned to their other output
foreach {inst_name pin_name} $metal_ties {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal eco: no tie cell $inst_name" }
    $inst setDoNotTouch 0
    set other [expr {$pin_name eq "HI" ? "LO" : "HI"}]
    set net [free_pin [$inst findITerm $other]]
    if {$net eq "NULL"} { error "metal eco: $inst_name/$other drives no net" }
    cut $net
    join_pin [$inst findITerm $pin_name] $net
    $inst setDoNotTouch 1
    puts $report "tie $inst_name: [$net getName] moved from $other to $pin_name"
}

# Take the wires off every touched net that lost a pin, and off the new nets, and hand the layout on as DEF
# with the touched nets to route. A routed net that only gained pins keeps its wiring, which the router
# keeps and joins the new pins to: rerouted whole on the lower layers, as in release 1.4, the clock leaf and
# the reset net that the flag's flop joins lost their met3-to-met4 vias, and weak gates' nets came back
# longer than before.
set file [open $::env(RESULTS_DIR)/6_0_touched.txt w]
dict for {name net} $touched {
    set wire [$net getWire]
    puts $file $name
    if {$wire ne "NULL" && ![dict exists $lost $name]} {
        puts $report [format "joined   %-40s to its wiring, held-layer shapes kept %d" $name [held_shapes $net]]
        continue
    }
    puts $report [format "rerouted %-40s held-layer shapes before %d" $name [held_shapes $net]]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $file
close $report
write_def $::env(RESULTS_DIR)/6_0_patched.def

# Spare cell check

# The check ends with 3 when its only failures are registers beyond the reach, each on a line of its own
# that scripts/listed.sh reads, and with 2 on any other failure. The tool's own errors end with 1.
foreach name {CHECK_LAYOUT SPARE_NETLIST SPARE_REACH_UM SPARE_SHARE} {
    if {![info exists ::env($name)]} {
        puts "spare check: FAIL $name is not set"
        exit 2
    }
}
foreach name {SPARE_REACH_UM SPARE_SHARE} {
    if {![string is double -strict $::env($name)]} {
        puts "spare check: FAIL $name '$::env($name)' is no number"
        exit 2
    }
}
foreach input [list $::env(CHECK_LAYOUT) $::env(SPARE_NETLIST)] {
    if {![file readable $input]} {
        puts "spare check: FAIL cannot read $input"
        exit 2
    }
}
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "spare check: FAIL $::env(CHECK_LAYOUT) holds no design"
    exit 2
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
# A metal revision lists the spare cells that it took, which are not held to the tie rules.
set allow_used [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""}]
set failures 0
set misses 0

proc fail {message} {
    global failures
    puts "spare check: FAIL $message"
    incr failures
}

# kinds of a cluster, by instance name
set kinds [dict create inva inv_2 invb inv_2 nand2 nand2_2 nor2 nor2_2 aoi21 a21oi_2 oai21 o21ai_2 mux2 mux2_2 \
    dff dfrtp_1 tie conb_1]
set outputs [dict create inva Y invb Y nand2 Y nor2 Y aoi21 Y oai21 Y mux2 X dff Q]

# remove cells or clusters on request; "nearest" takes the cluster nearest to the register that lies farthest
# from every cluster
proc spare_centre {block tag} {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst [$block getInsts] {
        if {![string match ${tag}_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
# Delete the clusters that SPARE_REMOVE names, to see the check fail on a layout that lacks them.
if {[info exists ::env(SPARE_REMOVE)]} {
    foreach name $::env(SPARE_REMOVE) {
        if {$name eq "nearest"} {
            set tags [lsort -unique [lmap inst [$block getInsts] {
                expr {[regexp {^(spare[0-9]+)_} [$inst getName] -> tag] ? $tag : [continue]}
            }]]
            set centres [lmap tag $tags { spare_centre $block $tag }]
            set worst -1
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {![$master isSequential] || [$master isBlock] || [string match spare* [$inst getName]]} continue
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set best inf
                foreach tag $tags centre $centres {
                    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                    if {$distance < $best} {
                        set best $distance
                        set best_tag $tag
                    }
                }
                if {$best > $worst} {
                    set worst $best
                    set name $best_tag
                }
            }
        }
        set removed 0
        foreach inst [$block getInsts] {
            if {[$inst getName] eq $name || [string match ${name}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL"} { $net setDoNotTouch 0 }
                }
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "spare check: removed $removed cells of $name"
    }
}

# group the spares by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare[0-9]+)_([a-z0-9]+)$} [$inst getName] -> tag name]} {
        dict set clusters $tag $name $inst
    }
}
set cluster_count [dict size $clusters]
if {$cluster_count == 0} {
    fail "no spare cluster in $::env(CHECK_LAYOUT)"
}

# kinds, places and ties of each cluster
set used {}
set centres {}
set spare_cells 0
dict for {tag cells} $clusters {
    set lo [$block findNet ${tag}_lo]
    set hi [$block findNet ${tag}_hi]
    if {$lo eq "NULL" || $hi eq "NULL"} {
        fail "$tag has no tie nets"
        continue
    }
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    dict for {name kind} $kinds {
        if {![dict exists $cells $name]} {
            fail "$tag lacks its $name ($kind)"
            continue
        }
        set inst [dict get $cells $name]
        incr spare_cells
        set master [[$inst getMaster] getName]
        if {$master ne "sky130_fd_sc_hd__$kind"} {
            fail "$tag $name is $master, not $kind"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "$tag $name is not fixed ([$inst getPlacementStatus])"
        }
        if {$kind ne "dfrtp_1" && ![$inst isDoNotTouch]} {
            fail "$tag $name is not dont_touch"
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]

        # tie rules: inputs on the cluster's nets, outputs open
        set off_tie {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {$kind eq "conb_1"} {
                set want [expr {$pin eq "HI" ? $hi : $lo}]
                if {$net ne $want} { lappend off_tie $pin }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                set want [expr {$pin eq "RESET_B" ? $hi : $lo}]
                if {$net ne $want} { lappend off_tie $pin }
            } elseif {$net ne "NULL"} {
                lappend off_tie $pin
            }
        }
        if {[llength $off_tie] > 0} {
            if {$allow_used} {
                lappend used "$tag $name ([join $off_tie {, }])"
            } else {
                fail "$tag $name has pins off its tie nets or outputs in use: [join $off_tie {, }]"
            }
        }
    }
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# count against the share of the synthesized cells
set netlist [open $::env(SPARE_NETLIST)]
set synth_cells 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+sky130_fd_sc_hd__\S+\s} $line]} { incr synth_cells }
}
close $netlist
set wanted [expr {round($::env(SPARE_SHARE) * $synth_cells / [dict size $kinds])}]
puts [format "spare check: %d clusters, %d spare cells, %.2f%% of %d synthesized cells (at least %d clusters)" \
    $cluster_count $spare_cells [expr {100.0 * $spare_cells / max(1, $synth_cells)}] $synth_cells $wanted]
if {$cluster_count < $wanted} {
    fail "$cluster_count clusters, fewer than $wanted"
}
foreach kind [lsort -unique [dict values $kinds]] {
    set count 0
    dict for {tag cells} $clusters {
        dict for {name inst} $cells {
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$kind"} { incr count }
        }
    }
    puts "spare check: $kind $count"
}
foreach line $used {
    puts "spare check: in use by a metal change: $line"
}

# Judge the reach of every register, named without the layout's escapes, as a figure of its own.
set worst 0
set worst_name ""
set registers 0
if {![llength $centres]} {
    fail "no cluster to measure the registers' reach from"
}
foreach inst [$block getInsts] {
    if {![llength $centres]} break
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match *dlclkp* [$master getName]] || [string match spare* [$inst getName]]} continue
    incr registers
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name $name
    }
    if {$nearest > $reach} {
        puts [format "miss: reach/%s %.1f um over %s" $name [expr {$nearest / $dbu}] $::env(SPARE_REACH_UM)]
        incr misses
    }
}
puts [format "spare check: %d registers, farthest %.1f um from a cluster (%s), target %.0f um, %d beyond" \
    $registers [expr {$worst / $dbu}] $worst_name $::env(SPARE_REACH_UM) $misses]

if {$failures > 0} {
    puts "spare check: FAILED ($failures, and $misses registers beyond the reach)"
    exit 2
}
if {$misses > 0} {
    puts "spare check: MISS, $misses registers beyond the reach"
    exit 3
}
puts "spare check: passed"

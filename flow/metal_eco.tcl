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
foreach {name role pins output} $metal_gates { dict set outputs $output $name }
set sources [dict create]
foreach {name role pins output} $metal_gates {
    foreach {pin source} $pins {
        if {[dict exists $outputs $source] || [dict exists $sources $source]} continue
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

# Take the spares next to the centroid of the sources' drivers.
set sx 0
set sy 0
dict for {source net} $sources {
    lassign [net_point $net] x y
    incr sx $x
    incr sy $y
}
set anchor_x [expr {$sx / [dict size $sources]}]
set anchor_y [expr {$sy / [dict size $sources]}]
puts $report [format "anchor (%.1f, %.1f)" [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}]]
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare[0-9]+_(\w+)$} [$inst getName] -> role]} continue
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $anchor_x, ([$box yMin] + [$box yMax]) / 2 - $anchor_y)}]
    lappend spares [list $distance [$inst getName] [regsub {^inv[ab]$} $role inv]]
}
set spares [lsort -real -index 0 $spares]
set taken [dict create]

proc free_pin {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        $iterm disconnect
    }
    return $net
}

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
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
foreach {name role pins output} $metal_gates {
    set kind [regsub {^inv[ab]$} $role inv]
    set inst ""
    foreach spare $spares {
        lassign $spare distance spare_name spare_kind
        if {$spare_kind ne $kind || [dict exists $taken $spare_name]} continue
        dict set taken $spare_name $name
        set inst [$block findInst $spare_name]
        break
    }
    if {$inst eq ""} { error "metal eco: no spare $kind left for $name" }
    $inst setDoNotTouch 0
    set box [$inst getBBox]
    puts $report [format "gate %-16s %-24s %-24s at (%.1f, %.1f), %.1f um from the anchor" $name [$inst getName] \
        [[$inst getMaster] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double($distance) / $dbu}]]
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        set old [free_pin $iterm]
        touch $old
        set net [expr {[dict exists $sources $source] ? [dict get $sources $source] : [output_net $source]}]
        $iterm connect $net
        touch $net
        puts $report [format "  %-8s cut from %-16s joined to %s" $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [output_net $output]
        $iterm connect $net
        touch $net
        puts $report [format "  %-8s drives %s" [[$iterm getMTerm] getName] [$net getName]]
    }
}

# pins moved to a gate's output
foreach {pin_path output} $metal_moves {
    regexp {^(.+)/([^/]+)$} $pin_path -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old [free_pin $iterm]
    touch $old
    set net [output_net $output]
    $iterm connect $net
    touch $net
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
    [$inst findITerm $pin_name] connect $net
    $inst setDoNotTouch 1
    touch $net
    puts $report "tie $inst_name: [$net getName] moved from $other to $pin_name"
}

# Take the wires off the touched nets and hand the layout on as DEF, with the touched nets to route.
set file [open $::env(RESULTS_DIR)/6_0_touched.txt w]
dict for {name net} $touched {
    puts $report [format "rerouted %-40s held-layer shapes before %d" $name [held_shapes $net]]
    puts $file $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $file
close $report
write_def $::env(RESULTS_DIR)/6_0_patched.def

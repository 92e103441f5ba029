# Floorplan and scan check

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir macros.tcl]
source [file join $flow_dir units.tcl]
source [file join $flow_dir scan_trace.tcl]

# Read the layout, a database or a DEF with its LEF files.
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo $::env(MACRO_HALO)
set depth $::env(MOUTH_DEPTH)
set util_max [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 58.0}]
set misses 0

# Report one check and count a miss.
proc verdict {name ok detail} {
    global misses
    puts [format "check: %-12s %-4s %s" $name [expr {$ok ? "ok" : "MISS"}] $detail]
    if {!$ok} { incr misses }
}

proc microns {box dbu} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set groups [sanaga_macro_groups]
set macros [concat {*}[dict values $groups]]
set core [microns [$block getCoreArea] $dbu]
set die [microns [$block getDieArea] $dbu]
lassign $die die_x0 die_y0 die_x1 die_y1

# routing layers
set low $::env(MIN_ROUTING_LAYER)
set high $::env(MAX_ROUTING_LAYER)
verdict layers [expr {$low eq "met1" && $high eq "met4"}] "signal routing $low to $high"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $high] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
        }
    }
}
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        incr guided
        if {[[$guide getLayer] getRoutingLevel] > $top_level} { lappend above [$net getName]; break }
    }
}
verdict layers [expr {![llength $above]}] "[llength $above] signal pins or routes above $high ([lrange $above 0 2]); $guided route guides read"
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend strap_layers [[$box getTechLayer] getName] }
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
verdict grid [expr {"met4" in $strap_layers && "met5" in $strap_layers && "met1" in $strap_layers}] "supply layers {$strap_layers}"

# utilization
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match -nocase *decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
}
lassign $core core_x0 core_y0 core_x1 core_y1
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
verdict utilization [expr {$utilization <= $util_max}] [format "%.1f%% of the core less the macros (at most %.0f%%, planned 53%%)" $utilization $util_max]

# macros: orientation, grid, core and overlaps
set bad {}
foreach inst $macros {
    set box [sanaga_box $inst]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    if {$orient ni {R0 MX MY R180}} { lappend bad "[$inst getName] $orient" }
    if {$x % 5 || $y % 5} { lappend bad "[$inst getName] off the 5 nm grid" }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { lappend bad "[$inst getName] [$inst getPlacementStatus]" }
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend bad "[$inst getName] outside the core" }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [sanaga_box $other]]} { lappend bad "[$inst getName] overlaps [$other getName]" }
    }
}
lassign [dict get $groups SW] north south
if {[lindex [sanaga_box $north] 1] < [lindex [sanaga_box $south] 1]} { lassign [list $south $north] north south }
if {[$north getOrient] ni {MX R180}} { lappend bad "[$north getName] turns its read port away from the band" }
if {[$south getOrient] ni {R0 MY}} { lappend bad "[$south getName] turns its read port away from the band" }
verdict macros [expr {![llength $bad]}] "[llength $macros] macros; [lrange $bad 0 3]"

# The final revision keeps the base's outline, core and macro places. Read them from the base's DEF,
# whose orientations are named N, S, FN and FS.
if {[info exists ::env(CHECK_BASE_DEF)] && $::env(CHECK_BASE_DEF) ne ""} {
    set base_def $::env(CHECK_BASE_DEF)
    set moved {}
    if {![file readable $base_def]} {
        lappend moved "cannot read $base_def"
    } else {
        set text [read [open $base_def]]
        set base_units [expr {[regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units] ? $units : 0}]
        regexp {DIEAREA \( ([-0-9]+) ([-0-9]+) \) \( ([-0-9]+) ([-0-9]+) \)} $text -> bx0 by0 bx1 by1
        if {![info exists bx1] || $base_units == 0} {
            lappend moved "no outline in $base_def"
        } else {
            set base_die [lmap value [list $bx0 $by0 $bx1 $by1] { expr {$value / double($base_units)} }]
            foreach a $base_die b $die {
                if {abs($a - $b) > 0.001} { lappend moved "die {$die} against {$base_die}" ; break }
            }
        }
        set orients [dict create N R0 S R180 FN MY FS MX E R90 W R270 FE MYR90 FW MXR90]
        set base_places [dict create]
        foreach line [split $text "\n"] {
            if {![string match "- *" [string trimleft $line]]} continue
            set words [regexp -all -inline {\S+} $line]
            set at [lsearch -exact $words "("]
            if {$at < 0 || [llength $words] < $at + 5} continue
            dict set base_places [lindex $words 1] [list [lindex $words 2] [lindex $words $at+1] [lindex $words $at+2] [lindex $words $at+4]]
        }
        foreach inst $macros {
            set name [$inst getName]
            if {![dict exists $base_places $name]} {
                lappend moved "$name missing in the base"
                continue
            }
            lassign [dict get $base_places $name] master x y orient
            lassign [$inst getLocation] here_x here_y
            set base_x [expr {round($x * $dbu / $base_units)}]
            set base_y [expr {round($y * $dbu / $base_units)}]
            set base_orient [expr {[dict exists $orients $orient] ? [dict get $orients $orient] : $orient}]
            if {$master ne [[$inst getMaster] getName] || $here_x != $base_x || $here_y != $base_y || [$inst getOrient] ne $base_orient} {
                lappend moved "$name at ($here_x, $here_y) [$inst getOrient], base ($base_x, $base_y) $base_orient"
            }
        }
    }
    verdict base [expr {![llength $moved]}] "outline and [llength $macros] macro places against [file tail $base_def]; [lrange $moved 0 2]"
}

# channels and keep-outs
set min_channel $::env(MIN_CHANNEL)
set narrow {}
foreach channel [sanaga_channels] {
    lassign $channel column x0 y0 x1 y1
    if {$y1 - $y0 < $min_channel} { lappend narrow [format "%s %.1f um" $column [expr {$y1 - $y0}]] }
}
verdict channels [expr {![llength $narrow]}] "[llength [sanaga_channels]] channels of at least $min_channel um; narrow: $narrow"

set soft {}
set hard {}
foreach blockage [$block getBlockages] {
    set box [microns [$blockage getBBox] $dbu]
    if {[$blockage isSoft]} { lappend soft $box } else { lappend hard $box }
}
set open_mouths 0
foreach channel [sanaga_channels] {
    lassign $channel column x0 y0 x1 y1
    foreach mouth [list [list $x0 $y0 [expr {$x0 + $depth}] $y1] [list [expr {$x1 - $depth}] $y0 $x1 $y1]] {
        set covered 0
        foreach box $soft { if {[overlap $box $mouth]} { set covered 1 } }
        if {!$covered} { incr open_mouths }
    }
}
verdict mouths [expr {$open_mouths == 0}] "[llength $soft] soft blockages; $open_mouths channel mouths uncovered"

set intruders {}
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set box [microns [$inst getBBox] $dbu]
    foreach macro $macros {
        lassign [sanaga_box $macro] x0 y0 x1 y1
        if {[overlap $box [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]]} {
            lappend intruders [$inst getName]
        }
    }
    foreach area $hard {
        if {[overlap $box $area]} { lappend intruders [$inst getName] }
    }
}
verdict keepouts [expr {![llength $intruders]}] "[llength $intruders] cells in macro halos of $halo um or hard blockages ([lrange $intruders 0 2])"

# Keep the engine's area, band 2 between the switchover tables and beside column C, free of macros.
set band_west [lindex [sanaga_column_box B] 2]
set band_east [lindex [sanaga_column_box C] 0]
set engine [list [expr {($band_west + $band_east) / 2}] [lindex [sanaga_box $south] 3] $band_east [lindex [sanaga_box $north] 1]]
set blocked {}
foreach macro $macros {
    if {[overlap $engine [sanaga_box $macro]]} { lappend blocked [$macro getName] }
}
set inside 0
set total 0
foreach inst $cells {
    if {![string match u_engine.* [$inst getName]]} continue
    incr total
    lassign [microns [$inst getBBox] $dbu] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lassign $engine ex0 ey0 ex1 ey1
    if {$x >= $ex0 && $x <= $ex1 && $y >= $ey0 && $y <= $ey1} { incr inside }
}
verdict engine [expr {![llength $blocked]}] [format "area {%.0f %.0f %.0f %.0f} overlaps {%s}; %d of %d engine cells in it" {*}$engine $blocked $inside $total]

# unit regions
# Read each register's unit from its name and hold it to its unit's region of the plan, less the registers
# that stand by their pins. A register may stand REGION_TOLERANCE outside its region, as far as the
# legalization of the tree and the repairs moves a cell.
set tolerance $::env(REGION_TOLERANCE)
set plan [sanaga_register_boxes $block [sanaga_unit_regions] $::env(REGISTER_DENSITY)]
set region_of [dict create]
foreach entry $plan {
    lassign $entry name units boxes
    foreach unit $units { dict set region_of $unit [list $name $boxes] }
}
set port_registers [sanaga_port_registers $block]

# Move one register of the parser, or one behind a lane's clock gate, to the far corner of the core, to see
# each part of the check fail.
set fault [expr {[info exists ::env(FLOORPLAN_FAULT)] ? $::env(FLOORPLAN_FAULT) : ""}]
set moved ""
if {$fault eq "region"} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match u_parser.* [$inst getName]] && [$master isSequential] && ![string match $::env(CLOCK_GATE_CELLS) [$master getName]] \
            && $inst ni $port_registers} {
            set moved $inst
            break
        }
    }
} elseif {$fault eq "gate"} {
    foreach inst [$block getInsts] {
        if {![string match g_lane* [$inst getName]] || ![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} continue
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
        while {$moved eq "" && [llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isSequential]} {
                    set moved $load
                    break
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        break
    }
}
if {$fault ne ""} {
    if {$moved eq ""} {
        puts "check: fault $fault found no register to move"
        exit 1
    }
    $moved setLocation [expr {round($core_x1 * $dbu) - 20000}] [expr {round($core_y0 * $dbu) + 20000}]
    puts "check: fault, [$moved getName] moved to the south-east corner"
}

set outside {}
set held [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || $inst in $port_registers} continue
    set unit [sanaga_register_unit [$inst getName]]
    if {$unit eq "" || ![dict exists $region_of $unit]} continue
    lassign [dict get $region_of $unit] name boxes
    lassign [microns [$inst getBBox] $dbu] ix0 iy0 ix1 iy1
    set x [expr {($ix0 + $ix1) / 2}]
    set y [expr {($iy0 + $iy1) / 2}]
    set off inf
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set off [expr {min($off, max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0))}]
    }
    dict incr held $name
    if {$off > $tolerance} { lappend outside [format "%s %.0f um off %s" [$inst getName] $off $name] }
}
if {[info exists ::env(REGION_BOXES_OUT)]} {
    set file [open $::env(REGION_BOXES_OUT) w]
    foreach entry $plan {
        lassign $entry name units boxes
        foreach box $boxes { puts $file "$name $box" }
    }
    close $file
}
foreach entry $plan {
    lassign $entry name units boxes
    puts [format "check: region %-9s %4d registers in %s" $name [expr {[dict exists $held $name] ? [dict get $held $name] : 0}] \
        [join [lmap box $boxes { format "{%.0f %.0f %.0f %.0f}" {*}$box }] " and "]]
}
verdict regions [expr {![llength $outside] && [dict size $held] == [llength $plan]}] \
    "[tcl::mathop::+ {*}[dict values $held]] registers in [dict size $held] of [llength $plan] regions, [llength $outside] more than $tolerance um outside ([lrange $outside 0 2])"

# Follow each clock gate's output through the clock buffers to its registers, and hold their spread (the
# width plus the height of their bounding box) to the width plus the height of the gate's region, with the
# tolerance on each side. A gate of no region is held to the span above which the clock tree feeds a gate
# from its spine driver.
set wide {}
set gates 0
set widest_gate 0
foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} continue
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    set xs {}
    set ys {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isSequential]} {
                lassign [microns [$load getBBox] $dbu] lx0 ly0
                lappend xs $lx0
                lappend ys $ly0
            } elseif {[regexp {__(clk)?(buf|inv)} [$master getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    if {![llength $xs]} continue
    incr gates
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set unit [sanaga_register_unit [$inst getName]]
    set limit $::env(CLOCK_GATE_SPAN)
    if {[dict exists $region_of $unit]} {
        set boxes [lindex [dict get $region_of $unit] 1]
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        set limit [expr {$x1 - $x0 + $y1 - $y0 + 4 * $tolerance}]
    }
    set widest_gate [expr {max($widest_gate, $spread)}]
    if {$spread > $limit} { lappend wide [format "%s %.0f um (%.0f um)" [$inst getName] $spread $limit] }
}
verdict gates [expr {$gates > 0 && ![llength $wide]}] [format "%d clock gates, widest spread %.0f um, %d further than their region allows (%s)" \
    $gates $widest_gate [llength $wide] [lrange $wide 0 2]]

# pins by edge
set west [lindex [sanaga_column_box A] 2]
set east [lindex [sanaga_column_box B] 0]
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [$bterm getFirstPinLocation] ok x y
    if {!$ok} { lappend wrong "$name unplaced"; continue }
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    if {[string match ing_* $name]} {
        set ok [expr {abs($x - $die_x0) < 1.0}]
        set column A
    } elseif {[string match fwd_* $name] || [string match egr_* $name]} {
        set ok [expr {abs($x - $die_x1) < 1.0}]
        set column C
    } else {
        set ok [expr {abs($y - $die_y1) < 1.0 && $x > $west && $x < $east}]
        set column ""
    }
    if {$ok && $column ne ""} {
        set ok 0
        foreach channel [lsearch -all -inline -index 0 [sanaga_channels] $column] {
            if {$y > [lindex $channel 2] && $y < [lindex $channel 4]} { set ok 1 }
        }
    }
    if {!$ok} { lappend wrong [format "%s at (%.1f, %.1f)" $name $x $y] }
}
verdict pins [expr {![llength $wrong]}] "[llength $wrong] pins off their edge ([lrange $wrong 0 2])"

# scan chains
set flops [scan_flops $block]
set first_stages [scan_first_stages $flops]
# Spare flops are plain flops by design (specification, Spare cells and metal revisions), also once a metal
# revision has taken one; every other flop must be a scan flop.
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} continue
    if {[regexp {^spare[0-9]+_dff$} [$inst getName]]} {
        incr spare_flops
    } else {
        incr plain
    }
}
set chained [dict create]
set faults {}
for {set chain 0} {$chain < 16} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL"} { lappend faults "no scan_out\[$chain\]"; continue }
    set source [scan_data_source [$out getNet]]
    set members {}
    while {[string match *dbInst $source] && [dict exists $flops $source] && ![dict exists $chained $source]} {
        dict set chained $source $chain
        lappend members $source
        set source [scan_data_source [[$source findITerm SCD] getNet]]
    }
    if {$source ne "scan_in\[$chain\]"} { lappend faults "chain $chain reaches no scan_in\[$chain\]"; continue }
    set members [lreverse $members]
    set domains [lsort -unique [lmap inst $members { lindex [dict get $flops $inst] 0 }]]
    if {[llength $domains] != 1} { lappend faults "chain $chain mixes $domains" }
    if {[lindex $members end] in $first_stages} { lappend faults "chain $chain ends on a synchronizer's first stage" }
    set rising 0
    foreach inst $members {
        if {![lindex [dict get $flops $inst] 1]} { set rising 1 } elseif {$rising} { lappend faults "chain $chain shifts a falling-edge flop after a rising one"; break }
    }
    puts "check: chain $chain, $domains, [llength $members] flops"
}
set loose [expr {[dict size $flops] - [dict size $chained]}]
verdict chains [expr {![llength $faults] && !$loose && !$plain}] "[dict size $chained] of [dict size $flops] scan flops in 16 chains, $plain plain flops, $spare_flops spare flops; [lrange $faults 0 2]"

# Check that scan_en reaches every scan enable through a buffer tree, and that no net of it drives more than
# 200 loads, which a missing tree would (one net to every flop).
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
set seen 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[scan_is_repeater $inst]} {
            # A repeater whose output drives nothing, such as a load that antenna repair hangs on a net, ends
            # the branch there.
            set output [scan_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr seen
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict scan_en [expr {$widest <= 200 && $seen >= [dict size $flops]}] "tree reaches $seen scan enables, at most $widest loads a net"

if {$misses} {
    puts "check: $misses checks missed"
    exit 1
}
puts "check: all passed"

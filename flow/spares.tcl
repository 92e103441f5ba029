# Spare cells

source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix sky130_fd_sc_hd__

# the cluster: a lower row of gates and an upper row of the mux, the tie cell between gaps, and the flop
set spare_lower {inva inv_2 invb inv_2 nand2 nand2_2 nor2 nor2_2 aoi21 a21oi_2 oai21 o21ai_2}
set spare_upper {mux2 mux2_2 tie conb_1 dff dfrtp_1}
set cluster_size [expr {([llength $spare_lower] + [llength $spare_upper]) / 2}]

set share $::env(SPARE_SHARE)
set plan_reach [expr {$::env(SPARE_PLAN_REACH_UM) * $dbu}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# the synthesized cell count, from the netlist that the layout started from
set netlist [open $::env(SPARE_NETLIST)]
set synth_cells 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^\\s+${prefix}\\S+\\s" $line]} { incr synth_cells }
}
close $netlist
if {$synth_cells == 0} {
    error "spares: no cell in $::env(SPARE_NETLIST)"
}
set target_clusters [expr {max(1, round($share * $synth_cells / $cluster_size))}]

# regions: the two bands between the columns, and in each column the gaps between its macros, end strips
# included
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set groups [sanaga_macro_groups]
set column_x {}
foreach column {A B C} {
    lassign [sanaga_column_box $column] x0 - x1 -
    dict set column_x $column [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
}
lassign [dict get $column_x A] a_x0 a_x1
lassign [dict get $column_x B] b_x0 b_x1
lassign [dict get $column_x C] c_x0 c_x1
set regions {}
lappend regions [list band1 $a_x1 $core_y0 $b_x0 $core_y1 y]
lappend regions [list band2 $b_x1 $core_y0 $c_x0 $core_y1 y]
foreach column {A B C} slab_x [list [list $core_x0 $a_x1] [list $b_x0 $b_x1] [list $c_x0 $core_x1]] {
    lassign $slab_x sx0 sx1
    set ys [lsort -integer -index 0 [lmap inst [dict get $groups $column] {
        set box [$inst getBBox]
        list [$box yMin] [$box yMax]
    }]]
    set gap_y0 $core_y0
    set index 0
    foreach span $ys {
        lassign $span y0 y1
        lappend regions [list ${column}gap$index $sx0 $gap_y0 $sx1 $y0 x]
        set gap_y0 $y1
        incr index
    }
    lappend regions [list ${column}gap$index $sx0 $gap_y0 $sx1 $core_y1 x]
}

# registers by region. Global placement may leave a register over a macro, where legalization will move it
# off: take such a register at the nearest edge of the macro's halo.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match *dlclkp* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x <= $mx0 || $x >= $mx1 || $y <= $my0 || $y >= $my1} continue
        set edges [list [list [expr {$x - $mx0}] $mx0 $y] [list [expr {$mx1 - $x}] $mx1 $y] \
            [list [expr {$y - $my0}] $x $my0] [list [expr {$my1 - $y}] $x $my1]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
    }
    lappend registers [list $x $y]
}
set region_points [dict create]
foreach region $regions { dict set region_points [lindex $region 0] {} }
foreach point $registers {
    lassign $point x y
    set found ""
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set found $name
            break
        }
    }
    if {$found eq ""} {
        # a register over a macro's outline or halo: take the nearest region
        set best_distance inf
        foreach region $regions {
            lassign $region name x0 y0 x1 y1
            set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
            set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set found $name
            }
        }
    }
    dict lappend region_points $found $point
}
set register_count [llength $registers]
if {$register_count == 0} {
    error "spares: no register in the layout"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_nearest {x y centres} {
    set best inf
    foreach centre $centres {
        set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    return $best
}

# Cover a region's registers: while one lies beyond the reach of every centre, add a centre at the centroid of
# the uncovered registers within reach of the farthest one.
proc spare_cover {points reach {centres {}}} {
    while {1} {
        set worst 0
        set worst_point ""
        set uncovered {}
        foreach point $points {
            set distance [spare_nearest {*}$point $centres]
            if {$distance > $reach} { lappend uncovered $point }
            if {$distance > $worst} {
                set worst $distance
                set worst_point $point
            }
        }
        if {$worst <= $reach} break
        lassign $worst_point wx wy
        set sx 0
        set sy 0
        set n 0
        foreach point $uncovered {
            lassign $point x y
            if {hypot($x - $wx, $y - $wy) <= $reach} {
                incr sx $x
                incr sy $y
                incr n
            }
        }
        # the uncovered register within reach of the farthest that lies next to their centroid, so that the
        # centre is never over a macro
        set mx [expr {double($sx) / $n}]
        set my [expr {double($sy) / $n}]
        set centre $worst_point
        set best inf
        foreach point $uncovered {
            lassign $point x y
            if {hypot($x - $wx, $y - $wy) > $reach} continue
            set distance [expr {hypot($x - $mx, $y - $my)}]
            if {$distance < $best} {
                set best $distance
                set centre $point
            }
        }
        lappend centres $centre
    }
    return $centres
}

# k-means of a region's registers with some centres held, the free ones started at quantiles along the
# region's long axis
proc spare_kmeans {points held k axis} {
    if {$k == 0 || [llength $points] == 0} { return $held }
    set index [expr {$axis eq "x" ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set n [llength $sorted]
    set centres $held
    for {set i 0} {$i < $k} {incr i} {
        lappend centres [lindex $sorted [expr {min($n - 1, int(($i + 0.5) * $n / $k))}]]
    }
    set first [llength $held]
    for {set iteration 0} {$iteration < 30} {incr iteration} {
        set sums [lrepeat [llength $centres] {0 0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            set i 0
            foreach centre $centres {
                set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $i
                }
                incr i
            }
            lassign [lindex $sums $best] sx sy count
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        }
        set moved $held
        foreach centre [lrange $centres $first end] sum [lrange $sums $first end] {
            lassign $sum sx sy count
            if {$count > 0} {
                lappend moved [list [expr {round(double($sx) / $count)}] [expr {round(double($sy) / $count)}]]
            } else {
                lappend moved $centre
            }
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

# The clusters that bring every register within the planning reach come first, by a greedy cover of all the
# registers; the rest of the share goes to the regions in proportion to their registers, by the largest
# remainder, and is placed by k-means among the covering clusters of the region.
proc spare_region_of {point regions} {
    lassign $point x y
    set found ""
    set best_distance inf
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set found $name
        }
    }
    return $found
}
# Clusters of the register unit come before the cover. Each pattern of SPARE_UNIT_CLUSTERS names registers,
# and a cluster stands at the centroid of the cells that drive their data inputs within SPARE_UNIT_REACH_UM
# of each register, their own logic; inputs from other units come from afar, and taken with them a centre
# landed in band 1. A software-visible fix of the register unit goes through its read data, so one pattern
# takes the read-data registers, whose logic stands west of the unit's register box beside column B, and one
# the whole unit, whose logic rings the box. Metal revision 1 on the layout of release 1.4 joined weak gates
# there (nor2_1, nor3_1, o21ai_1) to a cluster 60 to 140 um away, over the slew limit, and k-means or the
# densest groups of the unit's logic put no cluster by its read data.
set unit_centres {}
set unit_reach [expr {$::env(SPARE_UNIT_REACH_UM) * $dbu}]
foreach pattern $::env(SPARE_UNIT_CLUSTERS) {
    set sx 0
    set sy 0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]]} continue
        set iterm [$inst findITerm D]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [inst_centre $inst] rx ry
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [inst_centre [$driver getInst]] x y
            if {hypot($x - $rx, $y - $ry) > $unit_reach} continue
            incr sx $x
            incr sy $y
            incr count
        }
    }
    if {$count == 0} { error "spares: no driver of the registers $pattern near them" }
    set centre [list [expr {$sx / $count}] [expr {$sy / $count}]]
    puts [format "spares: a cluster for %s at the centroid of %d drivers of their inputs, (%.1f, %.1f)" $pattern $count \
        [expr {double([lindex $centre 0]) / $dbu}] [expr {double([lindex $centre 1]) / $dbu}]]
    lappend unit_centres $centre
}
set cover [dict create]
foreach region $regions { dict set cover [lindex $region 0] {} }
set covering_centres [spare_cover $registers $plan_reach $unit_centres]
foreach centre $covering_centres {
    dict lappend cover [spare_region_of $centre $regions] $centre
}
set covering [llength $covering_centres]
set spare_share_clusters [expr {max(0, $target_clusters - $covering)}]
set counts [dict create]
set remainders {}
set given 0
foreach region $regions {
    set name [lindex $region 0]
    set exact [expr {double($spare_share_clusters) * [llength [dict get $region_points $name]] / $register_count}]
    dict set counts $name [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $name [expr {$exact - int($exact)}]]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $spare_share_clusters} break
    dict incr counts [lindex $pair 0]
    incr given
}
set centres {}
set centre_regions {}
foreach region $regions {
    set name [lindex $region 0]
    foreach centre [spare_kmeans [dict get $region_points $name] [dict get $cover $name] [dict get $counts $name] [lindex $region 5]] {
        lappend centres $centre
        lappend centre_regions $name
    }
}
set worst 0
foreach point $registers {
    set worst [expr {max($worst, [spare_nearest {*}$point $centres])}]
}
dict for {name points} $region_points {
    puts [format "spares: region %s, %d registers, %d clusters for reach and %d by share" $name [llength $points] \
        [llength [dict get $cover $name]] [dict get $counts $name]]
}
puts [format "spares: %d synthesized cells, %d clusters by share, %d for units and reach, farthest register %.1f um from a planned centre" \
    $synth_cells $target_clusters $covering [expr {$worst / $dbu}]]

# free spans of each row: the row less fixed cells, macros with their halos and hard blockages
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set taken [dict create]
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Keep the clusters SPARE_MOUTH_KEEPOUT away from the mouths of the channels of SPARE_MOUTH_COLUMNS, which
# the trial route shows as the busiest crossings of the floorplan, so that no spare takes their tracks.
set keepout [expr {round($::env(SPARE_MOUTH_KEEPOUT) * $dbu)}]
foreach channel [sanaga_channels] {
    lassign $channel column x0 y0 x1 y1
    if {$column ni $::env(SPARE_MOUTH_COLUMNS)} continue
    set y0 [expr {round($y0 * $dbu) - $halo}]
    set y1 [expr {round($y1 * $dbu) + $halo}]
    foreach mouth [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]] {
        lappend obstacles [list [expr {$mouth - $keepout}] $y0 [expr {$mouth + $keepout}] $y1]
    }
}

# Keep every cluster cell wholly inside a unit region or wholly outside it: legalization fails on a cell
# across a region's edge.
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lappend obstacles [list [expr {$x0 - 1}] $y0 [expr {$x0 + 1}] $y1] [list [expr {$x1 - 1}] $y0 [expr {$x1 + 1}] $y1] \
            [list $x0 [expr {$y0 - 1}] $x1 [expr {$y0 + 1}]] [list $x0 [expr {$y1 - 1}] $x1 [expr {$y1 + 1}]]
    }
}
foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    foreach row $rows {
        set ry [lindex $row 0]
        if {$ry >= $y1 || $ry + $row_height <= $y0} continue
        dict lappend taken $ry [list $x0 $x1]
    }
}

# Pack a row of the cluster into the row segments at y, cell after cell from a start, each cell on the first
# free sites, passing over taps and other fixed cells; a gap is a site that must stay free. Starts are tried
# outwards from the one that centres the row on x. Returns {xs distance row} or "".
proc spare_pack {segments y x widths site reach} {
    upvar 1 taken taken
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set total [tcl::mathop::+ {*}$widths]
    foreach segment $segments {
        lassign $segment sx0 sx1 row
        if {$x + $reach < $sx0 || $x - $reach > $sx1} continue
        for {set step 0} {$step * 5 * $site <= $reach} {incr step} {
            foreach sign {1 -1} {
                if {$step == 0 && $sign < 0} continue
                set start [expr {$x - $total / 2 + $sign * $step * 5 * $site}]
                set start [expr {$sx0 + (($start - $sx0) / $site) * $site}]
                if {$start < $sx0} continue
                set xs {}
                set cursor $start
                set ok 1
                foreach width $widths {
                    set moved 1
                    while {$moved} {
                        set moved 0
                        foreach span $spans {
                            lassign $span s0 s1
                            if {$cursor < $s1 && $cursor + $width > $s0} {
                                set cursor [expr {$sx0 + (($s1 - $sx0 + $site - 1) / $site) * $site}]
                                set moved 1
                            }
                        }
                    }
                    if {$cursor + $width > $sx1} {
                        set ok 0
                        break
                    }
                    lappend xs $cursor
                    incr cursor $width
                }
                if {!$ok} continue
                set distance [expr {abs(($start + $cursor) / 2 - $x)}]
                if {$distance <= $reach} {
                    return [list $xs $distance $row]
                }
            }
        }
    }
    return ""
}

proc spare_widths {cells site prefix} {
    set widths {}
    foreach {name kind} $cells {
        # the tie cell takes a free site on each side
        set width [[[ord::get_db] findMaster $prefix$kind] getWidth]
        lappend widths [expr {$kind eq "conb_1" ? $width + 2 * $site : $width}]
    }
    return $widths
}

set site [[[lindex $rows 0 3] getSite] getWidth]
set lower_widths [spare_widths $spare_lower $site $prefix]
set upper_widths [spare_widths $spare_upper $site $prefix]
set search_reach [expr {300 * $dbu}]
set segments [dict create]
foreach row $rows {
    lassign $row y x0 x1 object
    dict lappend segments $y [list $x0 $x1 $object]
}

# Place the clusters in turn. A cluster that the keep-outs moved can leave registers beyond the plan's reach,
# so once all are placed the cover runs again from the placed clusters, and its new clusters are placed too,
# up to three rounds (the grade of release 1.4 had a register 218 um from the nearest cluster).
set cluster 0
set cover_rounds 0
set report {}
set placed_centres {}
while {$cluster < [llength $centres]} {
    set centre [lindex $centres $cluster]
    set region [lindex $centre_regions $cluster]
    lassign $centre cx cy
    # the pair of rows, lower and upper, whose free spans lie nearest the centre
    set best inf
    dict for {ly lower} $segments {
        set uy [expr {$ly + $row_height}]
        if {![dict exists $segments $uy]} continue
        set dy [expr {abs($uy - $cy)}]
        if {$dy >= $best || $dy > $search_reach} continue
        set lower_place [spare_pack $lower $ly $cx $lower_widths $site $search_reach]
        if {$lower_place eq ""} continue
        set upper_place [spare_pack [dict get $segments $uy] $uy $cx $upper_widths $site $search_reach]
        if {$upper_place eq ""} continue
        set distance [expr {hypot(max([lindex $lower_place 1], [lindex $upper_place 1]), $dy)}]
        if {$distance < $best} {
            set best $distance
            lassign $lower_place lxs - lrow
            lassign $upper_place uxs - urow
            set found [list $ly $uy]
        }
    }
    if {$best == inf} {
        error [format "spares: no room for cluster %d near (%.1f, %.1f)" $cluster [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    }
    lassign $found ly uy
    set tag [format spare%02d $cluster]
    set lo [odb::dbNet_create $block ${tag}_lo]
    set hi [odb::dbNet_create $block ${tag}_hi]
    foreach net [list $lo $hi] {
        $net setSigType SIGNAL
    }
    foreach cells [list $spare_lower $spare_upper] xs [list $lxs $uxs] y [list $ly $uy] row [list $lrow $urow] {
        foreach {name kind} $cells x $xs {
            if {$kind eq "conb_1"} {
                dict lappend taken $y [list $x [expr {$x + $site}]]
                incr x $site
                dict lappend taken $y [list [expr {$x + [[$db findMaster $prefix$kind] getWidth]}] \
                    [expr {$x + [[$db findMaster $prefix$kind] getWidth] + $site}]]
            }
            set master [$db findMaster $prefix$kind]
            set inst [odb::dbInst_create $block $master ${tag}_$name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} {
                    if {$kind eq "conb_1"} {
                        $iterm connect [expr {[$mterm getName] eq "HI" ? $hi : $lo}]
                    }
                    continue
                }
                $iterm connect [expr {[$mterm getName] eq "RESET_B" ? $hi : $lo}]
            }
            # Leave the flop free of dont_touch, since the clock tree builder stops on a dont_touch flop.
            if {$kind ne "dfrtp_1"} {
                $inst setDoNotTouch 1
            }
            dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        }
    }
    foreach net [list $lo $hi] {
        $net setDoNotTouch 1
    }
    set px [expr {([lindex $lxs 0] + [lindex $lxs end] + [lindex $lower_widths end]) / 2}]
    set py [expr {$ly + $row_height}]
    lappend placed_centres [list $px $py]
    lappend report [format "%s %s %.1f %.1f %.1f %.1f %.1f" $tag $region [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {hypot($px - $cx, $py - $cy) / $dbu}]]
    incr cluster
    if {$cluster == [llength $centres] && [incr cover_rounds] <= 3} {
        set added [lrange [spare_cover $registers $plan_reach $placed_centres] [llength $placed_centres] end]
        foreach centre $added {
            lappend centres $centre
            lappend centre_regions [spare_region_of $centre $regions]
        }
        if {[llength $added]} {
            puts "spares: [llength $added] clusters more for the registers that the placed clusters leave beyond reach"
        }
    }
}
global_connect

set worst 0
foreach point $registers {
    set worst [expr {max($worst, [spare_nearest {*}$point $placed_centres])}]
}
set file [open $::env(REPORTS_DIR)/spares.rpt w]
puts $file "# spare clusters: name, region, centre x and y in um, distance from the planned centre in um"
puts $file [join $report "\n"]
close $file
puts [format "spares: %d clusters of %d cells, %d cells (%.2f%% of %d), farthest register %.1f um from a placed cluster" \
    $cluster $cluster_size [expr {$cluster * $cluster_size}] [expr {100.0 * $cluster * $cluster_size / $synth_cells}] \
    $synth_cells [expr {$worst / $dbu}]]

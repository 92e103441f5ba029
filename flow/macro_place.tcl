# Macro placement

source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set groups [sanaga_macro_groups]

set wide [[lindex [dict get $groups C] 0] getMaster]
set narrow [[lindex [dict get $groups SW] 0] getMaster]
set wide_w [expr {double([$wide getWidth]) / $dbu}]
set wide_h [expr {double([$wide getHeight]) / $dbu}]
set narrow_w [expr {double([$narrow getWidth]) / $dbu}]
set narrow_h [expr {double([$narrow getHeight]) / $dbu}]
set edge_gap $::env(MACRO_EDGE_GAP)
set halo $::env(MACRO_HALO)
set site_w [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Snap x to the placement sites and a top edge to 1.2 um above the 6.9 um routing grid, where the pins of
# a macro's face stay reachable. Both land on the manufacturing grid of 5 nm.
proc snap_x {x origin site} {
    expr {round(($origin + floor(($x - $origin) / $site + 1e-6) * $site) * 200.0) / 200.0}
}
proc snap_top {y} {
    expr {round((floor(($y - 1.2) / 6.9) * 6.9 + 1.2) * 200.0) / 200.0}
}

# columns and bands
set band_total [expr {$core_x1 - $core_x0 - 3 * $wide_w}]
set band1 [expr {$band_total * $::env(BAND1_SHARE)}]
set band2 [expr {$band_total - $band1}]
set column_x [dict create \
    A [snap_x $core_x0 $core_x0 $site_w] \
    B [snap_x [expr {$core_x0 + $wide_w + $band1}] $core_x0 $site_w] \
    C [snap_x [expr {$core_x1 - $wide_w}] $core_x0 $site_w]]

# Put each column's west edge on the 6.9 um routing grid. The wide macros are 99 grid cells wide, so both
# side faces then fall on cell boundaries, where a half-blocked cell left the vertical tracks beside the
# faces one short of their load.
if {$::env(COLUMN_GRID_X) ne ""} {
    foreach column $::env(COLUMN_GRID_X) {
        set x [dict get $column_x $column]
        set grid_x [expr {$column eq "A" ? ceil($x / 6.9 - 1e-6) * 6.9 : floor($x / 6.9 + 1e-6) * 6.9}]
        dict set column_x $column [expr {round($grid_x * 200.0) / 200.0}]
    }
}
puts "floorplan: core [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]] um, bands [format %.1f $band1] and [format %.1f $band2] um"
if {$::env(SWITCH_BAND) == 2 && $band2 < $narrow_w + 2 * $halo} {
    error "floorplan: band 2 of [format %.1f $band2] um cannot take a switchover table of [format %.1f $narrow_w] um"
}

# Place each column from north to south. Port 1 (read address and read data) lies on a macro's north face
# when upright, and its data pins may drive only 27.6 fF, so every port 1 faces a channel, where its
# capture registers can sit: the top macro is flipped, the others upright. The strips along the core's
# edges take the write port's inputs instead, whose drivers repair can place there. The side pins of port 0
# face the column's own logic: east for the path banks, west for the group tables.
set upright [dict create A MY B MY C R0]
set flipped [dict create A R180 B R180 C MX]
if {$::env(COLUMN_B_FACES) eq "west"} {
    dict set upright B R0
    dict set flipped B MX
}
foreach column {A B C} {
    set macros [dict get $groups $column]
    set count [llength $macros]
    set pitch [expr {($core_y1 - $core_y0 - 2 * $edge_gap - $wide_h) / max($count - 1, 1)}]
    set channel [expr {$pitch - $wide_h}]
    puts "floorplan: column $column holds $count macros with channels of [format %.1f $channel] um"
    if {$count > 1 && $channel < $::env(MIN_CHANNEL)} {
        error "floorplan: column $column channels of [format %.1f $channel] um are under $::env(MIN_CHANNEL) um"
    }
    set row 0
    foreach inst $macros {
        set top [snap_top [expr {$core_y1 - $edge_gap - $row * $pitch}]]
        if {$column eq "B" && $count == 4 && $row in {1 2}} {
            set top [expr {$top + ($row == 1 ? 1 : -1) * $::env(B_MIDDLE_SHIFT)}]
        }
        set orient [expr {$row == 0 ? [dict get $flipped $column] : [dict get $upright $column]}]
        set x [dict get $column_x $column]
        set y [expr {$top - $wide_h}]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus LOCKED
        puts "floorplan: [$inst getName] $orient at ([format %.3f $x], [format %.3f $y])"
        incr row
    }
}

# Put the switchover tables at the ends of band 2, port 1 (the read port, as for the other macros) facing
# the band and the side pins facing the engine beside column C. The gap on the west is wide enough for rows
# with taps inside the halos, since repair puts buffers there, and the rest of the room is on the east,
# where those pins are.
set band2_x0 [expr {[dict get $column_x B] + $wide_w}]
set band2_x1 [dict get $column_x C]
set switch_x [snap_x [expr {$band2_x0 + $::env(SWITCH_WEST_GAP)}] $core_x0 $site_w]
if {$::env(SWITCH_BAND) == 1} {
    set band2_x0 [expr {[dict get $column_x A] + $wide_w}]
    set band2_x1 [dict get $column_x B]
    set switch_x [snap_x [expr {$band2_x1 - $::env(SWITCH_WEST_GAP) - $narrow_w}] $core_x0 $site_w]
}
set switch_gap $::env(SWITCH_EDGE_GAP)
set north_y [expr {[snap_top [expr {$core_y1 - $switch_gap}]] - $narrow_h}]
set south_y [expr {round(($core_y0 + $switch_gap) * 200.0) / 200.0}]
foreach inst [dict get $groups SW] orient {R180 MY} y [list $north_y $south_y] {
    $inst setOrient $orient
    $inst setLocation [expr {round($switch_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    puts "floorplan: [$inst getName] $orient at ([format %.3f $switch_x], [format %.3f $y])"
}

# Keep the placer out of the strips between the macros and the core's north and south edges, which carry
# the wires to the end macros' outer faces, and out of the narrow gaps beside the switchover tables. All
# are soft, so that legalization and repair may still put buffers there and the taps under them stay legal.
proc block_area {block dbu x0 y0 x1 y1 soft} {
    if {$x1 - $x0 < 0.5 || $y1 - $y0 < 0.5} return
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} { $blockage setSoft }
}
set strips 0
set soft 0
foreach column {A B C SW} {
    foreach inst [dict get $groups $column] {
        lassign [sanaga_box $inst] x0 y0 x1 y1
        if {$y1 + $edge_gap + $halo > $core_y1} {
            block_area $block $dbu [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] $core_y1 1
            incr strips
        }
        if {$y0 - $edge_gap - $halo < $core_y0} {
            block_area $block $dbu [expr {$x0 - $halo}] $core_y0 [expr {$x1 + $halo}] $y0 1
            incr strips
        }
    }
}
foreach inst [dict get $groups SW] {
    lassign [sanaga_box $inst] x0 y0 x1 y1
    block_area $block $dbu $band2_x0 $y0 $x0 $y1 1
    block_area $block $dbu $x1 $y0 $band2_x1 $y1 1
    incr soft 2
}

# Cover each channel's mouths with soft blockages, so that the placer leaves their tracks to the
# signals that cross the column.
set depth $::env(MOUTH_DEPTH)
foreach channel [sanaga_channels] {
    lassign $channel column x0 y0 x1 y1
    block_area $block $dbu $x0 $y0 [expr {$x0 + $depth}] $y1 1
    block_area $block $dbu [expr {$x1 - $depth}] $y0 $x1 $y1 1
    incr soft 2
}

# Keep the placer off a strip along each column's side face that carries pins, where the write ports'
# address and control run up and down to every macro of the column.
set strip $::env(FACE_STRIP)
if {$strip > 0} {
    foreach column $::env(FACE_STRIP_COLUMNS) {
        lassign [sanaga_column_box $column] cx0 cy0 cx1 cy1
        set pins_west [expr {[[lindex [dict get $groups $column] 1] getOrient] in {R0 MX}}]
        if {$pins_west} {
            block_area $block $dbu [expr {$cx0 - $halo - $strip}] $cy0 [expr {$cx0 - $halo}] $cy1 1
        } else {
            block_area $block $dbu [expr {$cx1 + $halo}] $cy0 [expr {$cx1 + $halo + $strip}] $cy1 1
        }
        incr soft
    }
}

# Keep the placer a little way off each channel's mouths on the band side as well, where the wires leaving
# the channel turn along the macro faces.
set apron $::env(MOUTH_APRON)
if {$apron > 0} {
    foreach channel [sanaga_channels] {
        lassign $channel column x0 y0 x1 y1
        if {$column ne "A"} {
            block_area $block $dbu [expr {$x0 - $halo - $apron}] [expr {$y0 - $halo}] [expr {$x0 - $halo}] [expr {$y1 + $halo}] 1
        }
        block_area $block $dbu [expr {$x1 + $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo + $apron}] [expr {$y1 + $halo}] 1
        incr soft 2
    }
}
puts "floorplan: $strips soft blockages along the core edges, $soft soft blockages in the gaps beside the switchover tables and at channel mouths"

# Fence the modules that sit between the lanes and the engine (FENCE_MODULES) into a block of band 1 beside
# column B, so that the lanes of both path-bank columns gather west of it and only the arbiter's output and
# the engine's software requests cross column B. The netlist is flat, so each unnamed gate joins the module
# of the nearest named register, found by a search that starts from every register at once.
if {[llength $::env(FENCE_MODULES)]} {
    set module_of [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        if {![regexp {^(g_lane\\?\[[0-9]+\\?\]|u_[a-z_]+)} [$inst getName] -> module]} continue
        dict set module_of [$inst getName] $module
        lappend frontier $inst
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set module [dict get $module_of [$inst getName]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set name [$neighbour getName]
                    if {[dict exists $module_of $name] || [[$neighbour getMaster] isBlock]} continue
                    dict set module_of $name $module
                    lappend next $neighbour
                }
            }
        }
        set frontier $next
    }
    lassign [sanaga_column_box B] b_x0
    set fence_x1 [expr {$b_x0 - $halo}]
    set fence_x0 [expr {$fence_x1 - $::env(FENCE_WIDTH)}]
    set fence_y0 [expr {($core_y0 + $core_y1 - $::env(FENCE_HEIGHT)) / 2}]
    set fence_y1 [expr {$fence_y0 + $::env(FENCE_HEIGHT)}]
    set region [odb::dbRegion_create $block middle_logic]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
        [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
    set group [odb::dbGroup_create $region middle_logic]
    set members 0
    dict for {name module} $module_of {
        if {$module ni $::env(FENCE_MODULES)} continue
        $group addInst [$block findInst $name]
        incr members
    }
    puts [format "floorplan: %d cells of {%s} fenced in {%.0f %.0f %.0f %.0f}" $members $::env(FENCE_MODULES) \
        $fence_x0 $fence_y0 $fence_x1 $fence_y1]
}

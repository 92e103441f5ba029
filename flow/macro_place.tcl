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
puts "floorplan: core [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]] um, bands [format %.1f $band1] and [format %.1f $band2] um"
if {$band2 < $narrow_w + 2 * $halo} {
    error "floorplan: band 2 of [format %.1f $band2] um cannot take a switchover table of [format %.1f $narrow_w] um"
}

# Place each column from north to south. Port 1 (read address and read data) lies on a macro's north face
# when upright, and its data pins may drive only 27.6 fF, so every port 1 faces a channel, where its
# capture registers can sit: the top macro is flipped, the others upright. The strips along the core's
# edges take the write port's inputs instead, whose drivers repair can place there. The side pins of port 0
# face the column's own logic: east for the path banks, west for the group tables.
set upright [dict create A MY B MY C R0]
set flipped [dict create A R180 B R180 C MX]
foreach column {A B C} {
    set macros [dict get $groups $column]
    set count [llength $macros]
    set pitch [expr {($core_y1 - $core_y0 - 2 * $edge_gap - $wide_h) / max($count - 1, 1)}]
    set channel [expr {$pitch - $wide_h}]
    puts "floorplan: column $column holds $count macros with channels of [format %.1f $channel] um"
    if {$count > 1 && $channel < 100.0} {
        error "floorplan: column $column channels of [format %.1f $channel] um are under 100 um"
    }
    set row 0
    foreach inst $macros {
        set top [snap_top [expr {$core_y1 - $edge_gap - $row * $pitch}]]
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
set north_y [expr {[snap_top [expr {$core_y1 - $edge_gap}]] - $narrow_h}]
set south_y [expr {round(($core_y0 + $edge_gap) * 200.0) / 200.0}]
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
puts "floorplan: $strips soft blockages along the core edges, $soft soft blockages in the gaps beside the switchover tables and at channel mouths"

# Overflow at the channel mouths after global routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window 15.0

# Sum the router's final overflow in the gcells within 15 um, about two gcells, on either side of each
# mouth. The categories of the intermediate rounds are left out.
set overflow [dict create]
foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "Global route"} continue
    foreach kind [concat [list $category] [$category getMarkerCategories]] {
        foreach marker [$kind getMarkers] {
            if {![regexp {congestion:([0-9]+)} [$marker getComment] -> amount]} continue
            set box [$marker getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            foreach mouth $::channel_mouths {
                lassign $mouth label mouth_x y0 y1
                if {abs($x - $mouth_x) <= $window && $y >= $y0 && $y <= $y1} {
                    dict incr overflow $label $amount
                }
            }
        }
    }
}

# Count the nets whose routes pass each mouth on a horizontal layer.
set passing [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach mouth $::channel_mouths {
        lassign $mouth label mouth_x y0 y1
        set x [expr {round($mouth_x * $dbu)}]
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
            set box [$guide getBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] < $x && [$box xMax] > $x && $y >= $y0 && $y <= $y1} {
                dict incr passing $label
                break
            }
        }
    }
}

puts "openings: mouth            estimate  capacity  routed  overflow"
set total 0
foreach mouth $::channel_mouths {
    lassign $mouth label mouth_x y0 y1 count capacity
    set routed [expr {[dict exists $passing $label] ? [dict get $passing $label] : 0}]
    set over [expr {[dict exists $overflow $label] ? [dict get $overflow $label] : 0}]
    incr total $over
    puts [format "openings: %-16s %8d  %8d  %6d  %8d" $label $count $capacity $routed $over]
}
puts "openings: overflow at the mouths $total tracks"

# Reset synchronizer place

# Fix the core reset synchronizer at the centre of the core, in column B's middle channel beside the clock
# split, so that its output reaches every register within half the die. Left beside rst_n on the north
# edge, its farthest register lay about 4 mm of buffered wire away, which took most of the 8.0 ns period.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Snap to the row that holds the centre.
set row_found ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $centre_y && [$box yMax] > $centre_y && [$box xMin] <= $centre_x && [$box xMax] > $centre_x} {
        set row_found $row
        break
    }
}
if {$row_found eq ""} {
    error "reset place: no row at the centre of the core"
}
set origin [lindex [$row_found getOrigin] 0]
set site_width [[$row_found getSite] getWidth]
set x [expr {$origin + (($centre_x - $origin) / $site_width) * $site_width}]
set y [[$row_found getBBox] yMin]

# Collect the fixed cells of that row, the taps among them.
set row_box [$row_found getBBox]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    lappend taken [list [$box xMin] [$box xMax]]
}

# Place the flops side by side between the fixed cells and hold them there.
set placed 0
foreach inst [$block getInsts] {
    if {![string match u_reset_sync.* [$inst getName]]} continue
    set width [[$inst getMaster] getWidth]
    set clear 0
    while {!$clear} {
        set clear 1
        foreach span $taken {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set x [expr {$origin + (($x1 - $origin + $site_width - 1) / $site_width) * $site_width}]
                set clear 0
            }
        }
    }
    $inst setOrient [$row_found getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    incr placed
}
if {$placed == 0} {
    error "reset place: no cell of u_reset_sync"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "reset place: %d cells of u_reset_sync fixed at (%.1f, %.1f)" $placed \
    [expr {double($centre_x) / $dbu}] [expr {double($y) / $dbu}]]

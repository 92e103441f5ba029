# Supply feed points at the met5 strap ends

# Print, for each supply net, a point on every met5 strap end at the west and east die edges, in the form
# of power.sources in the sign-off configuration.
read_db $::env(SOURCES_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set inset 1.0

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box dx] < [$box dy]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] <= [$die xMin]} {
                lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / $dbu + $inset}] $y]
            }
            if {[$box xMax] >= [$die xMax]} {
                lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / $dbu - $inset}] $y]
            }
        }
    }
    puts "power sources: $name has [llength $points] strap ends"
    puts "sources.$name = \[[join $points {, }]\]"
}

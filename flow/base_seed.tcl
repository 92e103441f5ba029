# Placement seed from the base layout

# For the final revision, put each register at its place in the base's routed layout, take the other
# movable cells off, and let the placer go on from there, so that the drop keeps the base's arrangement of
# the blocks round the macros. Registers keep their names between the revisions; gates do not.
proc base_seed {args} {
    if {![info exists ::env(BASE_DEF)] || $::env(BASE_DEF) eq ""} return
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $::env(BASE_DEF)]
    set text [read $file]
    close $file
    regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> base_units
    set scale [expr {double($dbu) / $base_units}]
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    set places [dict create]
    foreach line [split [string range $text $start $end] "\n"] {
        if {[regexp {^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
            dict set places $name [list $x $y]
        }
    }

    # seed the registers, clear the rest
    set seeded 0
    set cleared 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$inst getName]
        if {[$master isSequential] && [dict exists $places $name]} {
            lassign [dict get $places $name] x y
            $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
            $inst setPlacementStatus PLACED
            incr seeded
        } else {
            $inst setPlacementStatus NONE
            incr cleared
        }
    }
    puts "seed: $seeded registers at their base places, $cleared cells placed anew"
    global_placement -incremental {*}$args
}

# Macro groups of the floorplan

# Return the instances of one master whose names fit the pattern, ordered by the index it captures.
proc sanaga_find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Return the columns and the switchover tables as a dict: A and B hold the path banks, C the group tables.
proc sanaga_macro_groups {} {
    set wide sky130_sram_2kbyte_1rw1r_32x512_8
    set narrow sky130_sram_1kbyte_1rw1r_8x1024_8
    set banks [sanaga_find_macros $wide {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_bank\.u_macro$}]
    set tables [sanaga_find_macros $wide {^u_engine\.g_group_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_macro$}]
    set switches [sanaga_find_macros $narrow {^u_engine\.g_switch_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_macro$}]
    if {[llength $banks] < 3 || [llength $tables] != 4 || [llength $switches] != 2} {
        error "macros: found [llength $banks] path banks, [llength $tables] group tables, [llength $switches] switchover tables"
    }
    set half [expr {([llength $banks] + 1) / 2}]
    return [dict create \
        A [lrange $banks 0 $half-1] \
        B [lrange $banks $half end] \
        C $tables \
        SW $switches]
}

# Return an instance's outline in microns.
proc sanaga_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

# Return the channels between vertical neighbours of each column as {column x0 y0 x1 y1}, north to south.
proc sanaga_channels {} {
    set channels {}
    set groups [sanaga_macro_groups]
    foreach column {A B C} {
        set boxes [lsort -real -decreasing -index 1 [lmap inst [dict get $groups $column] { sanaga_box $inst }]]
        for {set row 1} {$row < [llength $boxes]} {incr row} {
            lassign [lindex $boxes $row-1] x0 upper_y0 x1
            lassign [lindex $boxes $row] - - - lower_y1
            lappend channels [list $column $x0 $lower_y1 $x1 $upper_y0]
        }
    }
    return $channels
}

# Return a column's outline {x0 y0 x1 y1}.
proc sanaga_column_box {column} {
    set boxes [lmap inst [dict get [sanaga_macro_groups] $column] { sanaga_box $inst }]
    return [list \
        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}

# Clock arrivals at register and macro pins

# Return {pin arrival ...} for the rising edge of the clock at each pin and one corner, midway between the
# early and the late arrival. Pins that the edge does not reach are left out.
proc clock_arrivals {pins clock corner} {
    set found {}
    set head "($clock ^) r "
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend found $pin [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

# Tell whether a timing cell is a macro, by its layout master.
proc is_macro_cell {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# Return the clock pins of the rising-edge registers of a clock, without macros and clock gates, which are
# no sinks of the tree to the timer's mean arrival.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[is_macro_cell $cell]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {!$gate} { lappend pins $pin }
    }
    return $pins
}

# Return the clock pins of the macros.
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [get_cells [$inst getName]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} { lappend pins $pin }
        }
    }
    return $pins
}

proc mean_of {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

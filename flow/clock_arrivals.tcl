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
# no sinks of the tree to the timer's mean arrival. Without a clock, return those of every flop in the
# netlist, clocked or not.
proc register_clock_pins {{clock ""}} {
    if {$clock eq ""} {
        set candidates [all_registers -edge_triggered -clock_pins]
    } else {
        set candidates [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    }
    set pins {}
    foreach pin $candidates {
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

# Return the clock pins of the macros, as their Liberty marks them, whether a clock reaches them or not.
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [get_cells [$inst getName]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

# Return the clock pins of the integrated clock gates.
proc clock_gate_pins {} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

# Return the pins that a clock reaches.
proc pins_of_clock {pins clock} {
    lmap pin $pins {
        if {$clock ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} continue
        set pin
    }
}

# Read a layout and one mode's constraints at the slow, typical and fast corners, with parasitics from
# the folder spef_dir, and return the corners. The checks share that folder. It is extracted afresh
# whenever its files come from another layout or other rules, because a check can be given any layout.
proc read_corners {check layout sdc macro_libs spef_dir} {
    set corners {slow typical fast}
    set cell_libs [dict create slow $::env(SLOW_STDCELL_LIB) typical $::env(TYPICAL_STDCELL_LIB) fast $::env(FAST_STDCELL_LIB)]
    set rules [dict create slow $::env(RCX_RULES_SLOW) typical $::env(RCX_RULES_TYPICAL) fast $::env(RCX_RULES_FAST)]
    foreach input [concat $layout $sdc $macro_libs [dict values $cell_libs] [dict values $rules]] {
        if {![file readable $input]} {
            puts "$check: FAIL, cannot read $input"
            exit 1
        }
    }

    # libraries and layout
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [dict get $cell_libs $corner]
        foreach lib $macro_libs { read_liberty -corner $corner $lib }
    }
    read_db $layout
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Read the sign-off run's parasitics where a folder of them is named, so that the figures follow its
    # extraction, which reads about 5% more wire delay than the router's.
    if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""} {
        set files [dict create slow ss_100C_1v60.spef typical tt_025C_1v80.spef fast ff_n40C_1v95.spef]
        foreach corner $corners {
            set spef [file join $::env(CHECK_PARASITICS) [dict get $files $corner]]
            if {![file readable $spef]} {
                puts "$check: FAIL, cannot read $spef"
                exit 1
            }
            puts "$check: reading the $corner corner's parasitics from $spef"
            read_spef -corner $corner $spef
        }
        return $corners
    }

    # extraction, once per layout
    file mkdir $spef_dir
    set source [list [file normalize $layout] [file size $layout] [file mtime $layout] {*}[dict values $rules]]
    set source_file [file join $spef_dir source.txt]
    set cached ""
    if {[file readable $source_file]} {
        set channel [open $source_file]
        set cached [string trim [read $channel]]
        close $channel
    }
    set missing [lmap corner $corners { if {[file exists [file join $spef_dir $corner.spef]]} continue; set corner }]
    if {$cached ne $source || [llength $missing]} {
        file delete $source_file
        foreach corner $corners {
            puts "$check: extracting the $corner corner"
            extract_parasitics -ext_model_file [dict get $rules $corner]
            write_spef [file join $spef_dir $corner.spef]
        }
        set channel [open $source_file w]
        puts $channel $source
        close $channel
    }
    foreach corner $corners {
        read_spef -corner $corner [file join $spef_dir $corner.spef]
    }
    return $corners
}

proc mean_of {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Return the clock pins of registers and SRAMs that a clock net reaches through the tree's buffers,
# inverters and gates.
proc clock_sinks_below {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set passes 0
        foreach output $outputs {
            if {[sta::is_clock $output]} { set passes 1 }
        }
        if {$passes && ![is_macro_cell $cell]} {
            foreach output $outputs {
                set below [get_nets -quiet -of_objects $output]
                if {$below ne ""} { lappend found {*}[clock_sinks_below $below] }
            }
        } else {
            lappend found $pin
        }
    }
    return $found
}

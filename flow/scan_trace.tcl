# Scan flop tracing

# Return the net's driving instance pin, or NULL for a port or an undriven net.
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Tell whether an instance is a buffer, an inverter or a delay cell, with input A.
proc scan_is_repeater {inst} {
    regexp {__(clk)?(buf|inv|bufbuf|bufinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

# Return an instance's output pin.
proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Return a scan flop's clock pin.
proc scan_clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
    return $pin
}

# Follow a clock pin back through buffers, inverters (bufinv among them) and clock gates to its port. Return the port and
# whether the clock arrives inverted.
proc scan_clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__bufinv_} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {__(clk)?(buf|dlybuf)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?inv} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    error "scan: the clock of [[$iterm getInst] getName] comes from no port"
}

# Return the net's source through buffers and the inverter pairs of repair: an instance, a port name, or
# NULL.
proc scan_data_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![scan_is_repeater $inst]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Return a dict of every scan flop: {clock falling}.
proc scan_flops {block} {
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {__se?df([a-z]+)_} [[$inst getMaster] getName] -> kind]} continue
        lassign [scan_clock_source [scan_clock_pin $inst]] clock inverted
        set falling [expr {[string index $kind end] eq "n" ? !$inverted : $inverted}]
        dict set flops $inst [list $clock $falling]
    }
    return $flops
}

# Return the synchronizers' first stages among the flops: those that take their data from a register of
# the other clock, and those of a reset synchronizer, whose data is constant and whose reset comes from a
# port.
proc scan_first_stages {flops} {
    set stages {}
    dict for {inst info} $flops {
        set source [scan_data_source [[$inst findITerm D] getNet]]
        if {![string match *dbInst $source]} continue
        if {[regexp {__conb_} [[$source getMaster] getName]]} {
            foreach pin {RESET_B SET_B} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && ![string match *dbInst [scan_data_source [$iterm getNet]]] &&
                    [scan_data_source [$iterm getNet]] ne "NULL"} {
                    lappend stages $inst
                    break
                }
            }
        } elseif {[dict exists $flops $source] && [lindex [dict get $flops $source] 0] ne [lindex $info 0]} {
            lappend stages $inst
        }
    }
    return $stages
}

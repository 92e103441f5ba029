# Clock skew and insertion delay at the port registers

source [file join [file dirname [file normalize [info script]]] .. flow clock_arrivals.tcl]

set mode $::env(SKEW_MODE)
set corners [read_corners "port skew" $::env(SKEW_LAYOUT) $::env(SKEW_SDC) $::env(SKEW_MACRO_LIBS) $::env(SKEW_SPEF_DIR)]

# Find the registers that ports feed and those that feed ports, by their clock pins.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
set at_ports [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {[sta::is_clock $clock_pin]} { dict set at_ports [get_full_name $clock_pin] 1 }
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port] && [sta::is_clock $pin]} { dict set at_ports [get_full_name $pin] 1 }
}
puts "port skew: mode $mode, [dict size $at_ports] register clock pins on port paths"

# Hold each port register to the mean arrival of its clock's registers: 3% of the period or 0.5 ns,
# whichever is more, since the layout holds macros.
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set bar [expr {max(0.03 * $period, 0.5)}]
    set pins [register_clock_pins $name]
    set macro_pins [macro_clock_pins]
    foreach corner $corners {
        set arrivals [clock_arrivals $pins $name $corner]
        if {![dict size $arrivals]} {
            puts "port skew: FAIL, $name reaches no register at the $corner corner"
            incr failures
            continue
        }
        set mean [mean_of [dict values $arrivals]]
        set worst 0.0
        set worst_pin ""
        set latencies {}
        set over 0
        dict for {pin arrival} $arrivals {
            if {![dict exists $at_ports [get_full_name $pin]]} continue
            lappend latencies $arrival
            set off [expr {abs($arrival - $mean)}]
            if {$off > $bar} { incr over }
            if {$off >= $worst} {
                set worst $off
                set worst_pin [get_full_name $pin]
            }
        }
        set status [expr {$over ? "FAIL" : "ok"}]
        if {$over} { incr failures }
        if {[llength $latencies]} {
            puts [format "port skew: %-4s %-5s %-7s mean %.3f ns, %4d port registers at %.3f to %.3f ns, worst %.3f ns off (limit %.3f) at %s" \
                $status $name $corner $mean [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
                [tcl::mathfunc::max {*}$latencies] $worst $bar $worst_pin]
        } else {
            puts [format "port skew: ok   %-5s %-7s mean %.3f ns, no port registers" $name $corner $mean]
        }

        # Hold the SRAMs' clock pins to the same mean, so that none is clocked far ahead of its flops.
        set macro_arrivals [dict values [clock_arrivals $macro_pins $name $corner]]
        if {[llength $macro_arrivals]} {
            set earliest [tcl::mathfunc::min {*}$macro_arrivals]
            set latest [tcl::mathfunc::max {*}$macro_arrivals]
            set off [expr {max($mean - $earliest, $latest - $mean)}]
            set status [expr {$off > $bar ? "FAIL" : "ok"}]
            if {$off > $bar} { incr failures }
            puts [format "port skew: %-4s %-5s %-7s %d SRAM clock pins at %.3f to %.3f ns, %.3f ns off the mean" \
                $status $name $corner [llength $macro_arrivals] $earliest $latest $off]
        }
    }
}

if {$failures} {
    puts "port skew: FAIL, $failures figures over their limits in mode $mode"
    exit 1
}
puts "port skew: PASS in mode $mode"

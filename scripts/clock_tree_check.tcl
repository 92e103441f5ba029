# Clock tree insertion delay and skew

source [file join [file dirname [file normalize [info script]]] .. flow clock_arrivals.tcl]

# The check ends with 3 when its only failures are figures over their limits, each on a line of its own
# that scripts/listed.sh reads, and with 2 on any other failure. The tool's own errors end with 1.
set started [clock seconds]
foreach name {CLOCK_MODE CLOCK_LAYOUT CLOCK_SDC CLOCK_MACRO_LIBS CLOCK_SPEF_DIR CLOCK_MEAN_MAX_NS CLOCK_SKEW_MAX_NS \
        CLOCK_SRAM_OFFSET_MAX_NS} {
    if {![info exists ::env($name)]} {
        puts "clock tree: FAIL, $name is not set"
        exit 2
    }
}
set mode $::env(CLOCK_MODE)
set limits [dict create mean $::env(CLOCK_MEAN_MAX_NS) skew $::env(CLOCK_SKEW_MAX_NS) sram $::env(CLOCK_SRAM_OFFSET_MAX_NS)]
dict for {name limit} $limits {
    if {![string is double -strict $limit]} {
        puts "clock tree: FAIL, the $name limit '$limit' is no number"
        exit 2
    }
}
puts "clock tree: mode $mode, layout $::env(CLOCK_LAYOUT)"
set corners [read_corners "clock tree" $::env(CLOCK_LAYOUT) $::env(CLOCK_SDC) $::env(CLOCK_MACRO_LIBS) $::env(CLOCK_SPEF_DIR)]

set failures 0
set misses 0
proc fail {message} {
    puts "clock tree: FAIL, $message"
    incr ::failures
}

# Print a figure, judged against its limit, or only shown where the limit is empty. A figure over its
# limit is a miss, named by clock, corner and figure.
proc figure {clock corner label name value limit detail} {
    set bound ""
    if {$limit eq ""} {
        set status info
    } else {
        set bound [format " (limit %.3f)" $limit]
        set status [expr {$value > $limit ? "miss" : "ok"}]
    }
    puts [format "clock tree: %-4s %-5s %-7s %s %.3f ns%s, %s" $status $clock $corner $label $value $bound $detail]
    if {$status eq "miss"} {
        puts [format "miss: %s/%s/%s %.3f ns over %s" $clock $corner $name $value $limit]
        incr ::misses
    }
}

# Return the earliest and latest arrival and their pins.
proc extremes {arrivals} {
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    list [lindex $sorted 1] [get_full_name [lindex $sorted 0]] [lindex $sorted end] [get_full_name [lindex $sorted end-1]]
}

# sinks of each clock
set clocks [lmap clock [all_clocks] { get_name $clock }]
set macro_pins [macro_clock_pins]
set gate_pins [clock_gate_pins]
set sinks [dict create]
if {![llength $clocks]} { fail "mode $mode defines no clock" }
foreach clock $clocks {
    set registers [register_clock_pins $clock]
    set srams [pins_of_clock $macro_pins $clock]
    set gates [pins_of_clock $gate_pins $clock]
    dict set sinks $clock [dict create registers $registers srams $srams gates $gates]
    puts [format "clock tree: %-5s reaches %d register, %d clock-gate and %d SRAM clock pins" \
        $clock [llength $registers] [llength $gates] [llength $srams]]
    if {![llength $registers]} { fail "$clock reaches no register" }
}

# Find registers and SRAMs that no clock reaches
set reached [dict create]
dict for {clock kinds} $sinks {
    foreach pin [concat [dict get $kinds registers] [dict get $kinds srams]] { dict set reached $pin 1 }
}
# A spare flop whose clock pin is still on its cluster's tie net stands outside the tree by design
# (specification, Spare cells and metal revisions).
proc spare_tied {pin} {
    set name [get_full_name $pin]
    if {![regexp {^(spare[0-9]+)_dff/CLK$} $name -> cluster]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    return [expr {[llength $net] && [get_full_name $net] eq "${cluster}_lo"}]
}
set spares_tied 0
foreach {kind pins} [list register [register_clock_pins] SRAM $macro_pins] {
    set unclocked {}
    foreach pin $pins {
        if {[dict exists $reached $pin]} continue
        if {[spare_tied $pin]} {
            incr spares_tied
            continue
        }
        lappend unclocked [get_full_name $pin]
    }
    if {[llength $unclocked]} {
        fail "[llength $unclocked] $kind clock pins are reached by no clock's rising edge, first [lindex $unclocked 0]"
    }
}
puts "clock tree: $spares_tied spare flops with their clock pins tied, outside the tree"

# Judge insertion delay, skew and SRAM offsets
# Every limit holds at the slow corner and the skew limit at every corner. The other corners' insertion
# delays are printed as well, because the chip's tree is balanced against them too.
foreach clock $clocks {
    set kinds [dict get $sinks $clock]
    if {![llength [dict get $kinds registers]]} continue
    foreach corner $corners {
        set judged [expr {$corner eq "slow"}]
        set arrivals [dict create]
        set complete 1
        foreach {kind label} {registers register srams SRAM gates clock-gate} {
            set pins [dict get $kinds $kind]
            dict set arrivals $kind [clock_arrivals $pins $clock $corner]
            set missing [expr {[llength $pins] - [dict size [dict get $arrivals $kind]]}]
            if {$missing} {
                fail "$missing of [llength $pins] $label clock pins of $clock have no rising arrival at the $corner corner"
                set complete 0
            }
        }
        if {!$complete} continue

        # insertion delay
        set registers [dict get $arrivals registers]
        set mean [mean_of [dict values $registers]]
        lassign [extremes $registers] earliest - latest -
        figure $clock $corner "mean register arrival" mean $mean [expr {$judged ? [dict get $limits mean] : ""}] \
            [format "%d registers at %.3f to %.3f ns" [dict size $registers] $earliest $latest]

        # skew over registers and SRAMs
        lassign [extremes [concat $registers [dict get $arrivals srams]]] earliest first latest last
        set skew [expr {$latest - $earliest}]
        figure $clock $corner skew skew $skew [dict get $limits skew] \
            [format "%.3f ns at %s to %.3f ns at %s" $earliest $first $latest $last]

        # SRAM clock pins against the mean, each one a figure
        set srams [dict get $arrivals srams]
        if {[dict size $srams]} {
            set worst -1.0
            dict for {pin arrival} $srams {
                set offset [expr {$arrival - $mean}]
                set name [get_full_name $pin]
                if {abs($offset) > $worst} {
                    set worst [expr {abs($offset)}]
                    set worst_offset $offset
                    set worst_pin $name
                }
                if {$judged && abs($offset) > [dict get $limits sram]} {
                    figure $clock $corner "SRAM offset" offset/$name [expr {abs($offset)}] [dict get $limits sram] \
                        [format "%+.3f ns from the mean at %s" $offset $name]
                }
            }
            lassign [extremes $srams] earliest - latest -
            puts [format "clock tree: info %-5s %-7s %d SRAM clock pins at %.3f to %.3f ns, worst %+.3f ns from the mean at %s" \
                $clock $corner [dict size $srams] $earliest $latest $worst_offset $worst_pin]
        }

        # Show clock gates without a limit, since each gate's clock pin is ahead of its registers by the
        # gate's own delay and that of its subtree.
        set gates [dict get $arrivals gates]
        if {[dict size $gates]} {
            lassign [extremes $gates] earliest - latest -
            puts [format "clock tree: info %-5s %-7s %d clock-gate pins at %.3f to %.3f ns, %.3f to %.3f ns ahead of the mean" \
                $clock $corner [dict size $gates] $earliest $latest [expr {$mean - $latest}] [expr {$mean - $earliest}]]
        }
    }
}

puts "clock tree: mode $mode took [expr {[clock seconds] - $started}] s"
if {$failures} {
    puts "clock tree: FAIL, $failures failures and $misses figures over their limits in mode $mode"
    exit 2
}
if {$misses} {
    puts "clock tree: MISS, $misses figures over their limits in mode $mode"
    exit 3
}
puts "clock tree: PASS in mode $mode"

# Channel crossings before global routing

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] tie_padding.tcl]

# Derate the tracks on the lower layers, where pins and rails take their share, here and not in the
# floorplan, since the placer would read them too and spread the cells. The met2 derate stands for the cells'
# pin vias; at 0.35 it also cut the tracks beside the macro faces, inside the halos where no cell stands,
# and that was where the last single tracks of overflow were.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch_per_signal 0.7

# Return the pin places of a signal net in microns, or nothing for supply and clock nets.
proc net_pins {net dbu} {
    if {[$net getSigType] in {POWER GROUND CLOCK}} { return {} }
    set places {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK CLK_N clk0 clk1}} { return {} }
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend places [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} { lappend places [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] }
    }
    return $places
}

# Count, for each channel mouth, the nets that must pass it: those with pins on both sides of the column,
# given to the channel nearest their mean height, and those that join a pin in the channel to one
# outside it.
set channels [sanaga_channels]
set crossings [dict create]
foreach channel $channels {
    dict set crossings $channel {west 0 east 0}
}
set columns [dict create]
foreach column {A B C} {
    dict set columns $column [sanaga_column_box $column]
}
foreach net [$block getNets] {
    set places [net_pins $net $dbu]
    if {[llength $places] < 2} continue
    dict for {column box} $columns {
        lassign $box column_x0 - column_x1
        set west 0
        set east 0
        set heights {}
        set inside {}
        foreach place $places {
            lassign $place x y
            if {$x <= $column_x0 + 1.0} {
                set west 1
                lappend heights $y
            } elseif {$x >= $column_x1 - 1.0} {
                set east 1
                lappend heights $y
            } else {
                lappend inside $y
            }
        }
        set own [lsearch -all -inline -index 0 $channels $column]
        if {$west && $east} {
            set mean [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
            set best [lindex [lsort -real -index 0 [lmap channel $own {
                list [expr {abs(([lindex $channel 2] + [lindex $channel 4]) / 2 - $mean)}] $channel
            }]] 0 1]
            dict set crossings $best west [expr {[dict get $crossings $best west] + 1}]
            dict set crossings $best east [expr {[dict get $crossings $best east] + 1}]
            continue
        }
        foreach channel $own {
            lassign $channel - - y0 - y1
            if {![llength [lmap y $inside { if {$y >= $y0 - 1.0 && $y <= $y1 + 1.0} { set y } else continue }]]} continue
            if {$west} { dict set crossings $channel west [expr {[dict get $crossings $channel west] + 1}] }
            if {$east} { dict set crossings $channel east [expr {[dict get $crossings $channel east] + 1}] }
        }
    }
}

# Log each mouth against its tracks.
set ::channel_mouths {}
puts "channels: mouth           height  crossings  capacity  use"
foreach channel $channels {
    lassign $channel column x0 y0 x1 y1
    set capacity [expr {int(($y1 - $y0) / $pitch_per_signal)}]
    foreach side {west east} x [list $x0 $x1] {
        set count [dict get $crossings $channel $side]
        set label [format "%s %s y %.0f-%.0f" $column $side $y0 $y1]
        puts [format "channels: %-16s %6.1f  %9d  %8d  %3.0f%%" $label [expr {$y1 - $y0}] $count $capacity \
            [expr {100.0 * $count / $capacity}]]
        lappend ::channel_mouths [list $label $x $y0 $y1 $count $capacity]
    }
}

# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set ahb_chain 15
set stripe [expr {150.0 * $dbu}]

source [file join [file dirname [info script]] scan_trace.tcl]

# Sort the scan flops by clock and active edge.
set flops [scan_flops $block]
set clocks [lsort -unique [lmap {inst info} $flops { lindex $info 0 }]]
if {[llength $clocks] != 2 || "clk" ni $clocks || "hclk" ni $clocks} {
    error "scan: flops are clocked by {$clocks}, not by clk and hclk"
}

# Pair each synchronizer's first stage with the register that reads it, so that the first stage can never
# end a chain and its output gains no load. A first stage takes its data from the other clock or from a
# constant.
set first_stages [dict create]
set followers [dict create]
foreach inst [scan_first_stages $flops] {
    set info [dict get $flops $inst]
    set readers {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set reader [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $reader]} { lappend readers $reader }
    }
    if {[llength $readers] == 1 && [dict get $flops [lindex $readers 0]] eq $info} {
        dict set first_stages $inst [lindex $readers 0]
        dict set followers [lindex $readers 0] $inst
    } else {
        puts "scan: first stage [$inst getName] has no single second stage; it is chained alone"
    }
}
puts "scan: [dict size $flops] scan flops, [dict size $first_stages] synchronizer first stages"

# Build the units to chain: a first stage with its second, or one flop, at the place of its first flop.
set units {clk {} hclk {}}
dict for {inst info} $flops {
    if {[dict exists $followers $inst]} continue
    set members [list $inst]
    if {[dict exists $first_stages $inst]} { lappend members [dict get $first_stages $inst] }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $stripe)}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend units [lindex $info 0] [list $row $along [lindex $info 1] $members]
}

# Order each clock's units along a serpentine through stripes of 150 um, cut them into chains of equal
# length, and put the falling-edge flops of a chain ahead of its rising ones, so that shifting moves every
# bit once a cycle.
set chains {}
set core_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain != $ahb_chain} { lappend core_chains $chain }
}
foreach clock {clk hclk} chain_numbers [list $core_chains [list $ahb_chain]] {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $units $clock]]]
    set share [expr {double([llength $ordered]) / [llength $chain_numbers]}]
    set start 0
    set index 0
    foreach chain $chain_numbers {
        incr index
        set end [expr {int(round($index * $share))}]
        set part [lrange $ordered $start $end-1]
        set start $end
        set members {}
        foreach falling {1 0} {
            foreach unit $part {
                if {[lindex $unit 2] == $falling} { lappend members {*}[lindex $unit 3] }
            }
        }
        dict set chains $chain [list $clock $members]
    }
}

# Return the net on a port, making one if the port has none.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch scan_in[i] through the chain to scan_out[i], taking scan_out off the tie-off that drove it.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {chain info} $chains {
    lassign $info clock members
    if {![llength $members]} { error "scan: chain $chain is empty" }
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
        set driver [scan_driver $old]
        odb::dbNet_destroy $old
        if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
    }
    set last [lindex $members end]
    puts "scan: chain $chain on $clock, [llength $members] flops, ends at [$last getName]"
    puts $report "$chain $clock [llength $members] [[lindex $members 0] getName] [$last getName]"
}
close $report

# Remove tie cells that no longer drive anything.
foreach inst [$block getInsts] {
    if {![regexp {__conb_} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
}

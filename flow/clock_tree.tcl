# Clock tree of clk and hclk

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_cells {}

# Return an instance pin's place in microns.
proc pin_place {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Insert one trunk cell in front of the given pins and return its input pin. Buffers go in through the
# timer. Inverters, which it does not insert, are made and wired in the database.
proc trunk_cell {name master pins x y} {
    set block [ord::get_db_block]
    if {![string match *inv* $master]} {
        set inst [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name $name]
        set name [get_full_name $inst]
        set output X
    } else {
        set dbu [$block getDbUnitsPerMicron]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_output]
        $net setSigType CLOCK
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set driven [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $driven
        [$inst findITerm Y] connect $net
        set output Y
    }
    lappend ::trunk_cells [list $name $output]
    puts [format "clock tree: %-26s %-26s at (%7.1f, %7.1f) drives %d pins" $name $master $x $y [llength $pins]]
    return [get_pins $name/A]
}

# Return the mean place of some pins, the tap's place for them.
proc load_centre {pins} {
    set places [lmap pin $pins { pin_place [sta::sta_to_db_pin $pin] }]
    set count [llength $places]
    list [expr {[tcl::mathop::+ 0.0 {*}[lmap place $places { lindex $place 0 }]] / $count}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap place $places { lindex $place 1 }]] / $count}]
}

# Put the spines on the centre lines of the two logic bands, and the split between them in the middle of
# column B's middle channel, so that both bands hang from the split by equal lengths of trunk.
lassign [sanaga_column_box A] - - a_east -
lassign [sanaga_column_box B] b_west - b_east -
lassign [sanaga_column_box C] c_west - - -
set band_x [dict create 1 [expr {($a_east + $b_west) / 2}] 2 [expr {($b_east + $c_west) / 2}]]
set split_x [expr {([dict get $band_x 1] + [dict get $band_x 2]) / 2}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set split_y ""
foreach channel [sanaga_channels] {
    lassign $channel column x0 y0 x1 y1
    if {$column eq "B" && $y0 < $middle && $middle < $y1} { set split_y [expr {($y0 + $y1) / 2}] }
}
if {$split_y eq ""} { error "clock tree: column B has no channel at mid-height" }
puts [format "clock tree: spines at x %.1f and %.1f um, split at (%.1f, %.1f)" \
    [dict get $band_x 1] [dict get $band_x 2] $split_x $split_y]

# Feed each clock gate whose registers spread further than a tap's region from its spine driver, one
# level above the taps, since the tree behind such a gate is deeper than a tap's tree by about a level.
set clock_net [[$block findBTerm clk] getNet]
set gate_cells $::env(CLOCK_GATE_CELLS)
set early_gates [dict create 1 {} 2 {}]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match $gate_cells [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
    set xs {}
    set ys {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output} continue
            lassign [pin_place $load] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $::env(CLOCK_GATE_SPAN)} continue
    lassign [pin_place $iterm] x y
    dict lappend early_gates [expr {$x < $split_x ? 1 : 2}] $iterm
    puts [format "clock tree: gate %s spreads over %.0f um, fed from its spine driver" [$inst getName] $span]
}

# Sort the other sinks of clk into the bands: registers, clock gates and SRAM clock pins.
set sinks [dict create 1 {} 2 {}]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || $iterm in [concat {*}[dict values $early_gates]]} continue
    lassign [pin_place $iterm] x y
    dict lappend sinks [expr {$x < $split_x ? 1 : 2}] [list $iterm $y]
}

# Cut each band into regions of equal sink count from north to south. Each region gets a tap for its
# registers, one for its clock gates and one for each SRAM clock pin, at the mean height of its sinks on
# the spine, so that the tree builder can balance the three kinds of load against each other.
set tap_cell $::env(CLOCK_TAP_CELL)
set regions $::env(CLOCK_REGIONS_PER_BAND)
set taps [dict create]
foreach band {1 2} {
    set ordered [lsort -real -decreasing -index 1 [dict get $sinks $band]]
    set count [llength $ordered]
    set x [dict get $band_x $band]
    puts "clock tree: band $band has $count sinks in $regions regions"
    for {set region 0} {$region < $regions} {incr region} {
        set group [lrange $ordered [expr {$region * $count / $regions}] [expr {($region + 1) * $count / $regions - 1}]]
        set y [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set kinds [dict create registers {} gates {} srams {}]
        foreach sink $group {
            set iterm [lindex $sink 0]
            set master [[$iterm getInst] getMaster]
            if {[string match $gate_cells [$master getName]]} {
                dict lappend kinds gates [sta::db_to_sta_pin $iterm]
            } elseif {[$master isBlock]} {
                dict lappend kinds srams [sta::db_to_sta_pin $iterm]
            } else {
                dict lappend kinds registers [sta::db_to_sta_pin $iterm]
            }
        }
        set inputs {}
        foreach kind {registers gates} suffix {{} _gates} {
            set pins [dict get $kinds $kind]
            if {![llength $pins]} continue
            lassign [load_centre $pins] load_x load_y
            lappend inputs [trunk_cell clk_tap_${band}_$region$suffix $tap_cell $pins $load_x $load_y]
        }
        foreach pin [dict get $kinds srams] {
            lappend inputs [trunk_cell clk_tap_${band}_${region}_sram[llength $inputs] $tap_cell [list $pin] \
                [expr {$x + 5.0 * [llength $inputs]}] $y]
        }
        dict set taps $band $region $inputs
    }
}

# Drive each half of a band's spine from the band's centre on the split's height: the north half's taps
# from one inverter and the south half's from another, which halves the load of a spine driver.
set trunk_inverter $::env(CLOCK_TRUNK_INVERTER)
set spine_pins {}
foreach band {1 2} {
    set half [expr {$regions / 2}]
    foreach side {north south} first [list 0 $half] last [list [expr {$half - 1}] [expr {$regions - 1}]] {
        set pins {}
        for {set region $first} {$region <= $last} {incr region} { lappend pins {*}[dict get $taps $band $region] }
        foreach iterm [dict get $early_gates $band] {
            lassign [pin_place $iterm] x y
            if {($y >= $split_y) == ($side eq "north")} { lappend pins [sta::db_to_sta_pin $iterm] }
        }
        lappend spine_pins [trunk_cell clk_spine_${band}_$side $trunk_inverter $pins [dict get $band_x $band] $split_y]
    }
}

# Drive the four spine drivers from the split.
set split_pin [trunk_cell clk_split $trunk_inverter $spine_pins $split_x $split_y]

# Run the root down band 1 from the clk pin to the split's height and along the channel to the split.
# Give it an even number of inverters, since the split and the spine drivers invert too.
lassign [[$block findBTerm clk] getFirstPinLocation] ok pin_x pin_y
set pin_x [expr {double($pin_x) / $dbu}]
set pin_y [expr {min(double($pin_y) / $dbu, [$core yMax] / double($dbu) - 10.0)}]
set x1 [dict get $band_x 1]
set drop [expr {abs($pin_x - $x1) + $pin_y - $split_y}]
set length [expr {$drop + $split_x - $x1}]
set stages [expr {2 * int(ceil($length / $::env(CLOCK_ROOT_SPAN) / 2.0))}]
set load $split_pin
for {set index $stages} {$index >= 1} {incr index -1} {
    set along [expr {$length * ($index - 1) / $stages}]
    if {$along <= $drop} {
        set x [expr {$index == 1 ? $pin_x : $x1}]
        set y [expr {$pin_y - max(0.0, $along - abs($pin_x - $x1))}]
    } else {
        set x [expr {$x1 + $along - $drop}]
        set y $split_y
    }
    set load [trunk_cell clk_root_$index $trunk_inverter [list $load] $x $y]
}
puts [format "clock tree: root of %.0f um in %d stages, %d trunk cells in all" $length $stages [llength $::trunk_cells]]

# Keep the trunk and the taps out of the tree builder and later repair, and join the new cells to the
# supplies.
global_connect
foreach cell $::trunk_cells {
    lassign $cell name output
    set_dont_touch [get_cells $name]
    if {![string match clk_tap_* $name]} { set_dont_touch [get_nets -of_objects [get_pins $name/$output]] }
}

# Build the tree of hclk, whose 87 registers sit together at the bridge, from buffers alone. Then let the
# flow's tree step keep both trees as they stand. The trees below the taps of clk are built after that
# step, since it first copies each clock inverter next to every register that the inverter drives.
clock_tree_synthesis -clk_nets [[[$block findBTerm hclk] getNet] getName] -no_inverters {*}$::env(CLOCK_BUILDER_OPTIONS)
set ::env(CTS_ARGS) "-keep_tree $::env(CLOCK_BUILDER_OPTIONS)"

# Let the trunk cells and the tree of hclk that stand in a unit region join it before legalization.
puts "regions: [sanaga_join_regions $block] clock tree cells joined the region they stand in"

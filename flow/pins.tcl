# Pin regions by edge

source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set ports [lsort -dictionary $ports]

# Return the ports whose names match any of the patterns, in order.
proc ports_like {ports patterns} {
    set found {}
    foreach name $ports {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# Spread a list of ports over the channels of one column, north to south, on one edge.
proc spread_over_channels {names column edge halo} {
    set openings [lsort -real -decreasing -index 4 [lsearch -all -inline -index 0 [sanaga_channels] $column]]
    set share [expr {int(ceil(double([llength $names]) / [llength $openings]))}]
    set first 0
    foreach opening $openings {
        lassign $opening - x0 y0 x1 y1
        set group [lrange $names $first [expr {$first + $share - 1}]]
        incr first $share
        if {![llength $group]} continue
        set region "$edge:[format %.2f [expr {$y0 + $halo}]]-[format %.2f [expr {$y1 - $halo}]]"
        set_io_pin_constraint -pin_names $group -region $region
        puts "pins: [llength $group] on $region"
    }
}

# The final revision takes every pin shape of the base's routed layout as it stands, and fixes it.
if {[info exists ::env(BASE_DEF)] && $::env(BASE_DEF) ne ""} {
    set base_def $::env(BASE_DEF)
    if {![file readable $base_def]} { error "pins: cannot read $base_def" }
    set text [read [open $base_def]]
    regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> base_units
    set dbu [$block getDbUnitsPerMicron]
    set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set copied 0
    foreach entry [split $section ";"] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} continue
        if {[string match "*SPECIAL*" $entry]} continue
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]} {
            error "pins: no shape for $name in $base_def"
        }
        if {![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
            error "pins: $name is not placed upright in $base_def"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: the base has $name, which this netlist lacks" }
        set scale [expr {double($dbu) / $base_units}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
        $pin setPlacementStatus FIRM
        incr copied
    }
    if {$copied != [llength $ports]} {
        error "pins: $copied pins copied from $base_def for [llength $ports] ports"
    }
    puts "pins: $copied pins copied from $base_def"
    return
}

# Bring frame ingress in through column A's channels on the west edge.
spread_over_channels [ports_like $ports {ing_*}] A left $halo

# Take forwarding updates and message egress out through column C's channels on the east edge.
spread_over_channels [ports_like $ports {fwd_* egr_*}] C right $halo

# Put provisioning, clocks, resets and scan on the north edge above band 1.
set west [lindex [sanaga_column_box A] 2]
set east [lindex [sanaga_column_box B] 0]
set north [ports_like $ports {ahb_* clk hclk rst_n hresetn scan_* test_mode}]
set region "top:[format %.2f [expr {$west + $halo}]]-[format %.2f [expr {$east - $halo}]]"
set_io_pin_constraint -pin_names $north -region $region
puts "pins: [llength $north] on $region"

set placed [expr {[llength [ports_like $ports {ing_* fwd_* egr_*}]] + [llength $north]}]
if {$placed != [llength $ports]} {
    error "pins: $placed of [llength $ports] ports have an edge"
}

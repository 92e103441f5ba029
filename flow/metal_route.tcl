# Metal ECO route

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_0_patched.def
set block [ord::get_db_block]

set touched [dict create]
set file [open $::env(RESULTS_DIR)/6_0_touched.txt]
foreach name [split [string trim [read $file]] "\n"] { dict set touched $name 1 }
close $file

# Turn the held wiring into obstructions and remove its nets, so that the router can neither move a held
# wire nor route any net but the touched ones. This session is thrown away, and its wiring of the touched
# nets is spliced into the patched layout.
set obstructions 0
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set itr [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {![$shape isVia]} {
                odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                incr obstructions
                continue
            }
            # a via's boxes, placed by the offset of its outline
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set outline [$via getBBox]
            set dx [expr {[$shape xMin] - [$outline xMin]}]
            set dy [expr {[$shape yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
                incr obstructions
            }
        }
    }
    odb::dbNet_destroy $net
    incr removed
}
puts "metal route: $removed held nets as $obstructions obstructions, [dict size $touched] nets to route"

# A touched net that keeps wiring on a held layer (the clock leaf and the reset net that the flag's flop
# joins) keeps it only where the router may use that layer: held to met1-met3, it took their met3-to-met4
# vias off and routed the rest of them again. So the router takes the layers up to the highest such shape,
# and each held layer that it may use is covered by obstructions but for a margin round the touched nets'
# own shapes on it (1 um on metal, 0.5 um on a cut), so that it can add no shape there.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set own [dict create]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {![$shape isVia]} {
            set layer [[$shape getTechLayer] getName]
            if {$layer in $::env(METAL_ECO_HELD_LAYERS)} {
                dict lappend own $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set outline [$via getBBox]
        set dx [expr {[$shape xMin] - [$outline xMin]}]
        set dy [expr {[$shape yMin] - [$outline yMin]}]
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $::env(METAL_ECO_HELD_LAYERS)} {
                dict lappend own $layer [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        }
    }
}
set top_layer [$tech findLayer $::env(METAL_ECO_TOP_LAYER)]
dict for {layer boxes} $own {
    set object [$tech findLayer $layer]
    # a cut layer needs the metal above it
    if {[$object getType] eq "CUT"} { set object [$object getUpperLayer] }
    if {[$object getRoutingLevel] > [$top_layer getRoutingLevel]} { set top_layer $object }
}

# The rectangles of a box less some holes: strips between the holes' edges, each cut at the holes in it.
proc box_less_holes {x0 y0 x1 y1 holes} {
    set ys [list $y0 $y1]
    foreach hole $holes {
        foreach y [list [lindex $hole 1] [lindex $hole 3]] {
            if {$y > $y0 && $y < $y1} { lappend ys $y }
        }
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 < $yb && $hy1 > $ya} { lappend spans [list $hx0 $hx1] }
        }
        set x $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sx0 sx1
            if {$sx0 > $x} { lappend rects [list $x $ya [expr {min($sx0, $x1)}] $yb] }
            set x [expr {max($x, $sx1)}]
            if {$x >= $x1} break
        }
        if {$x < $x1} { lappend rects [list $x $ya $x1 $yb] }
    }
    return $rects
}
set die [$block getDieArea]
set fences 0
foreach layer $::env(METAL_ECO_HELD_LAYERS) {
    set object [$tech findLayer $layer]
    set level [expr {[$object getType] eq "CUT" ? [[$object getUpperLayer] getRoutingLevel] : [$object getRoutingLevel]}]
    if {$level > [$top_layer getRoutingLevel]} continue
    set margin [expr {[$object getType] eq "CUT" ? $dbu / 2 : $dbu}]
    set holes {}
    if {[dict exists $own $layer]} {
        foreach box [dict get $own $layer] {
            lassign $box x0 y0 x1 y1
            lappend holes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    foreach rect [box_less_holes [$die xMin] [$die yMin] [$die xMax] [$die yMax] $holes] {
        odb::dbObstruction_create $block $object {*}$rect
        incr fences
    }
}
set top_name [$top_layer getName]
puts "metal route: routing on $::env(METAL_ECO_BOTTOM_LAYER) to $top_name, [dict size $own] held layers with touched\
    nets' shapes, $fences obstructions over the held layers"

set_routing_layers -signal $::env(METAL_ECO_BOTTOM_LAYER)-$top_name
global_route -verbose
detailed_route -bottom_routing_layer $::env(METAL_ECO_BOTTOM_LAYER) -top_routing_layer $top_name \
    -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1
write_def $::env(RESULTS_DIR)/6_0_routed.def

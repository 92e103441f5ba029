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

set_routing_layers -signal $::env(METAL_ECO_BOTTOM_LAYER)-$::env(METAL_ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(METAL_ECO_BOTTOM_LAYER) -top_routing_layer $::env(METAL_ECO_TOP_LAYER) \
    -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1
write_def $::env(RESULTS_DIR)/6_0_routed.def

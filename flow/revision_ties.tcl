# Revision byte ties

# Keep the revision byte's tie cells as synthesis wrote them, one for each bit and named by its bit. The tie
# repair of the floorplan would otherwise put new tie cells beside the loads under the loads' names, and a
# metal revision could no longer find the bit.
set netlist [open $::env(SPARE_NETLIST)]
set text [read $netlist]
close $netlist
set start [string first "module oam_revision" $text]
if {$start < 0} {
    error "revision ties: no module oam_revision in $::env(SPARE_NETLIST)"
}
set module [string range $text $start [string first "endmodule" $text $start]]
set bits [dict create]
foreach {- cell bit} [regexp -all -inline {conb_1\s+(\S+)\s*\(\s*\.(?:LO|HI)\(value\[(\d+)\]\)} $module] {
    dict set bits $cell $bit
}
if {[dict size $bits] != 8} {
    error "revision ties: [dict size $bits] tie cells in oam_revision, not 8"
}

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^u_regs\.u_revision/(\S+)$} [$inst getName] -> cell]} continue
    if {![dict exists $bits $cell]} {
        error "revision ties: [$inst getName] drives no bit of the byte"
    }
    $inst rename u_regs.u_revision.tie[dict get $bits $cell]
    $inst setDoNotTouch 1
    incr kept
}
if {$kept != 8} {
    error "revision ties: found $kept tie cells of u_regs.u_revision, not 8"
}
puts "revision ties: 8 tie cells kept as u_regs.u_revision.tie0 to tie7"

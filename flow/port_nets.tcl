# Port nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# Tell whether a net joins its port to exactly one buffer or inverter and nothing else.
proc port_buffered {net} {
    set cells [$net getITerms]
    if {[llength $cells] != 1} { return 0 }
    regexp {__(clk)?(buf|inv|bufbuf|bufinv)[a-z0-9]*_[0-9]+$} [[[[lindex $cells 0] getInst] getMaster] getName]
}

# Give every data port that repair has left bare a buffer beside its pin, then keep the net between each
# data port and its buffer as it is. Repair otherwise moves logic onto a port net (seen on fwd_ready),
# which leaves the port without a buffer of its own.
set added 0
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    if {![port_buffered $net] && [llength [$net getITerms]]} {
        lassign [$bterm getFirstPinLocation] ok x y
        set die [$block getDieArea]
        set x [expr {double(min(max($x, [$die xMin] + 30 * $dbu), [$die xMax] - 30 * $dbu)) / $dbu}]
        set y [expr {double(min(max($y, [$die yMin] + 30 * $dbu), [$die yMax] - 30 * $dbu)) / $dbu}]
        set clean [regsub -all {[^A-Za-z0-9_]} $name _]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -location [list $x $y] \
            -buffer_name ${clean}_port_buffer -net_name ${clean}_port_net
        puts "ports: buffer added on $name"
        incr added
    }
    $net setDoNotTouch 1
    incr held
}
if {$added} { detailed_placement }
puts "ports: $added buffers added, $held port nets kept as placed"

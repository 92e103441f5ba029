# Buffers on the test control ports

# The stock port buffering passes over inputs under case analysis, so put a buffer beside the pins of
# scan_en and test_mode here. Repair then builds the scan enable's tree behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] ok x y
    set die [$block getDieArea]
    set x [expr {double(min(max($x, [$die xMin] + 30 * $dbu), [$die xMax] - 30 * $dbu)) / $dbu}]
    set y [expr {double(min(max($y, [$die yMin] + 30 * $dbu), [$die yMax] - 30 * $dbu)) / $dbu}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$bterm getNet] getName] -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    puts "ports: buffer on $port at ([format %.1f $x], [format %.1f $y])"
}

# Metal ECO layout

# Read the patched layout with the touched nets' new wiring and hand it to the final report.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_0_spliced.def
set block [ord::get_db_block]

# Mark the spare gates, their tie nets and the revision byte's tie cells dont_touch again, which DEF does
# not carry.
set marked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare[0-9]+_} $name] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__dfrtp_1"} {
        $inst setDoNotTouch 1
        incr marked
    } elseif {[string match u_regs.u_revision.tie* $name]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare[0-9]+_(lo|hi)$} [$net getName]]} { $net setDoNotTouch 1 }
}
puts "metal assemble: $marked cells dont_touch"
write_db $::env(RESULTS_DIR)/6_1_fill.odb

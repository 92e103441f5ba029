# Synthesis of sanaga_oam with gatesyn

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# libraries, the SRAM views last so that the cells set the units
read_liberty $::env(SYNTH_STDCELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# Bar the kit's odd cells and the enable flops, whose scan twins (sedfxtp) cost 0.4 ns a path.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text as written and in its own polarity, so that the netlist pairs with
# the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The revision byte of ID stays behind the ports of its own module, so that each bit keeps a tie cell of
# its own and the read multiplexer reads it as a signal.
set_keep_hierarchy -ports oam_revision
set_tie_cells -per_port

# design
set rtl_options [list -top $top]
foreach parameter $::env(DESIGN_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options $::env(SYNTH_RTL_FILES)
link_design

# Keep the clock gates that the RTL instantiates, even where one is always open.
set_dont_touch [get_cells -hierarchical *u_gate]

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
puts "synthesis: netlist in $out_dir/$top.v"

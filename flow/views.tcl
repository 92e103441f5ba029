# Block views for integration

# One corner a session, because with several corners loaded a timing view takes the slow corner's delays.
read_db $::env(VIEW_DB)
read_liberty $::env(VIEW_STDCELL_LIB)
foreach lib $::env(VIEW_SRAM_LIBS) {
    read_liberty $lib
}

# Extract the corner's parasitics from the routed wires.
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# Read the functional constraints without the input driving cell, which the model would count into every arc.
set ::clock_tree_built 1
set ::sanaga_block_view 1
source $::env(VIEW_SDC)

write_timing_model -library_name sanaga_oam_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"

# The abstract does not depend on the corner.
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: wrote $::env(VIEW_LEF)"
}

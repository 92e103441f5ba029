# Before detailed placement

source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] units.tcl]

puts "regions: [sanaga_join_regions [ord::get_db_block]] cells of no group joined the region they stand in"

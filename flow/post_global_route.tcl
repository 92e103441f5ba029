# After global routing

source [file join [file dirname [info script]] opening_overflow.tcl]

# Protect long nets from antenna damage on the global routes, 30% inside the ratios, since detailed routing
# lengthens some of them. Nets into the SRAMs count through the gate area that their LEF copies give.
repair_antennas -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

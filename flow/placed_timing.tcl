# Setup timing of the placed layout at the slow corner

read_liberty $::env(SLOW_STDCELL_LIB)
foreach lib $::env(SRAM_TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "timing: $::env(TIMING_DB) at ss_100C_1v60, mode of [file tail $::env(TIMING_SDC)]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
foreach group {clk hclk asynchronous} {
    report_checks -path_delay max -path_group $group -format end -group_path_count 5 -digits 3
}
report_checks -path_delay max -path_group clk -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Trial global route of the placed layout

read_db $::env(TRIAL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] channel_count.tcl]

# Accept overflow, so that it can be reported where it is.
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(TRIAL_REPORTS)/trial_route_congestion.rpt

source [file join [file dirname [info script]] opening_overflow.tcl]
write_db $::env(TRIAL_RESULTS)/3_7_trial_route.odb

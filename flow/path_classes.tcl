# Failing setup paths by class

read_liberty $::env(SLOW_STDCELL_LIB)
foreach lib $::env(SRAM_TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Name the class of one path from its ends.
proc path_class {start end start_clock end_clock} {
    set start [string map {\\ {}} $start]
    set end [string map {\\ {}} $end]
    set unit_pattern {^(g_lane\[[0-9]+\]\.u_lane|u_[a-z_]+)}
    if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
        return "crossing $start_clock to $end_clock"
    }
    if {[regexp {/(RESET_B|SET_B)$} $end]} {
        return "reset recovery"
    }
    if {[string first "/" $start] < 0} {
        return "input [regsub {\[.*} $start {}]"
    }
    if {[string first "/" $end] < 0} {
        return "output [regsub {\[.*} $end {}]"
    }
    if {[string match *u_macro/* $start]} {
        return "SRAM read"
    }
    if {[string match *u_macro/* $end]} {
        return "SRAM write"
    }
    if {[regexp {^u_regs\.[a-z_]*counter} $end]} {
        return "statistics counter"
    }
    regexp $unit_pattern $start -> from
    regexp $unit_pattern $end -> to
    set from [regsub -all {\[[0-9]+\]} $from {[n]}]
    set to [regsub -all {\[[0-9]+\]} $to {[n]}]
    if {$from eq $to} {
        return "register to register in $from"
    }
    return "register to register, $from to $to"
}

# Collect the worst path of every failing endpoint.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set classes [dict create]
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set class [path_class [get_full_name $start_pin] [get_full_name $end_pin] $start_clock $end_clock]
    set slack [get_property $path slack]
    if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 1]} {
        set count [expr {[dict exists $classes $class] ? [lindex [dict get $classes $class] 0] : 0}]
        dict set classes $class [list [expr {$count + 1}] $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    } else {
        dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
    }
}

# Print the classes, worst first, then the worst path of each.
puts "classes: [llength $paths] failing endpoints at ss_100C_1v60 in [file tail $::env(TIMING_DB)]"
set order [lsort -real -index 1 [lmap {class row} $classes { list $class [lindex $row 1] }]]
foreach entry $order {
    lassign [dict get $classes [lindex $entry 0]] count slack start end
    puts [format "classes: %-48s %5d endpoints, worst %7.3f ns, %s to %s" [lindex $entry 0] $count $slack $start $end]
}
proc path_end {name} {
    if {[string first "/" $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}
foreach entry $order {
    lassign [dict get $classes [lindex $entry 0]] count slack start end
    puts "classes: worst path of [lindex $entry 0]"
    report_checks -path_delay max -from [path_end $start] -to [path_end $end] -digits 3
}

# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]

# Replace every flop by its scan twin of the same size (dfrtp_1 by sdfrtp_1, edfxtp_1 by sedfxtp_1),
# keeping its name and nets. The scan enable goes to scan_en now and the scan data at stitching.
set swapped 0
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> flop]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for [$master getName] ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    if {$dont_touch} { $twin setDoNotTouch 1 }
    dict incr kinds [$scan_master getName]
    incr swapped
}
puts "scan: $swapped flops swapped"
dict for {kind count} $kinds {
    puts "scan:   $count $kind"
}

# Check that no plain flop is left.
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is still a plain flop"
    }
}

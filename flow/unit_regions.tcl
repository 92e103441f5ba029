# Unit regions

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make one region and group for each entry of the plan, with each unit's registers in its group.
set group_of [dict create]
foreach entry [sanaga_register_boxes $block [sanaga_unit_regions] $::env(REGISTER_DENSITY)] {
    lassign $entry name units boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        puts [format "regions: %-9s {%s} at {%.1f %.1f %.1f %.1f}" $name $units {*}$box]
    }
    set group [odb::dbGroup_create $region $name]
    foreach unit $units { dict set group_of $unit $group }
}
set members [dict create]
set loose 0
set port_registers [sanaga_port_registers $block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set unit [sanaga_register_unit [$inst getName]]
    if {$inst in $port_registers || ![dict exists $group_of $unit]} {
        incr loose
        continue
    }
    [dict get $group_of $unit] addInst $inst
    dict incr members $unit
}
puts "regions: [join [lmap {unit count} $members { format {%s %d} $unit $count }] {, }] registers; $loose registers by their pins"

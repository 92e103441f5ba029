# Utilization of a placed layout

# The check ends with 3 when the utilization alone misses its target, on a line that scripts/listed.sh
# reads, and with 2 on any other failure. The tool's own errors end with 1.
foreach name {UTIL_LAYOUT UTIL_TARGET UTIL_RULE} {
    if {![info exists ::env($name)]} {
        puts "utilization: FAIL, $name is not set"
        exit 2
    }
}

# The base revision's target is a floor, since a sparser layout costs die area; the final revision's is a ceiling.
set target $::env(UTIL_TARGET)
set rule $::env(UTIL_RULE)
if {![string is double -strict $target]} {
    puts "utilization: FAIL, UTIL_TARGET '$target' is no number"
    exit 2
}
if {$rule ni {floor ceiling}} {
    puts "utilization: FAIL, UTIL_RULE is $rule, not floor or ceiling"
    exit 2
}
set margin [expr {[info exists ::env(CORE_MARGIN)] ? $::env(CORE_MARGIN) : 20.0}]
set aspect 1.4

# Read the layout, a database or a DEF with its LEF files.
set layout $::env(UTIL_LAYOUT)
set inputs [list $layout]
if {[file extension $layout] eq ".def"} {
    if {![info exists ::env(UTIL_LEFS)]} {
        puts "utilization: FAIL, UTIL_LEFS is not set"
        exit 2
    }
    lappend inputs {*}$::env(UTIL_LEFS)
}
foreach input $inputs {
    if {![file readable $input]} {
        puts "utilization: FAIL, cannot read $input"
        exit 2
    }
}
if {[file extension $layout] eq ".def"} {
    foreach lef $::env(UTIL_LEFS) { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "utilization: FAIL, $layout holds no design"
    exit 2
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# Sum the standard cells (logic, buffers, clock tree and taps) apart from fill and decap, and the macros.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$type eq "CORE_SPACER" || [string match -nocase *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    if {$type eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $area}] }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
    puts [format "utilization: FAIL, %s holds %d standard cells and %.3f mm2 of free core" $layout $cells \
        [expr {$free_area / 1e6}]]
    exit 2
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Find the 1.4:1 outline, with the same margins, whose free core area gives the target.
set needed_core [expr {$cell_area / ($target / 100.0) + $macro_area}]
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $needed_core}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set width [expr {$aspect * $height}]

puts [format "utilization: die %.1f x %.1f um, core %.3f mm2, macros %.3f mm2, free %.3f mm2" \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {$core_area / 1e6}] [expr {$macro_area / 1e6}] \
    [expr {$free_area / 1e6}]]
puts [format "utilization: %d standard cells of %.3f mm2, taps %.3f mm2" $cells [expr {$cell_area / 1e6}] \
    [expr {$tap_area / 1e6}]]
puts [format "utilization: %.1f%% of the core less the macros (target %.0f%%); %.1f%% with the macros counted" \
    $utilization $target $whole]
puts [format "utilization: %.0f%% would give a die of %.0f x %.0f um" $target $width $height]

if {$rule eq "floor" && $utilization < $target} {
    puts [format "utilization: MISS, %.1f%% is under the target of %.0f%%" $utilization $target]
    puts [format "miss: utilization %.1f %% under %s" $utilization $target]
    exit 3
}
if {$rule eq "ceiling" && $utilization > $target} {
    puts [format "utilization: MISS, %.1f%% is over the limit of %.0f%%" $utilization $target]
    puts [format "miss: utilization %.1f %% over %s" $utilization $target]
    exit 3
}
puts [format "utilization: PASS, %.1f%% against the %s of %.0f%%" $utilization $rule $target]

# Partition utilization and top channels

# Accept 50 to 54% around the target of 52%. The outline is sized from the synthesized cell
# area and an assumed growth of 1.10 through the tree and repair, and standard cells are about
# two thirds of the used area, so a 6% miss in that growth moves utilization by 2 points.
set utilization_low 50.0
set utilization_high 54.0
set channel_limit 12.0
set failures {}

proc open_block {database} {
    if {![file exists $database]} {
        puts "utilization FAIL: no database $database"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    return [[$db getChip] getBlock]
}

proc um {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Sum standard cells, taps and macros over the partition's core, fill and decaps aside
set database $::env(CHECK_TILE_DB)
puts "utilization: reading $database"
set block [open_block $database]
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isFiller]} {
        set kind fill
    } elseif {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization: core %.1f um2, cells %.1f, taps %.1f, macros %.1f, fill and decaps %.1f (not counted)" \
    $core_area [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [dict get $areas fill]]
puts [format "utilization: cdep_tile %.1f%%, window %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    lappend failures [format "partition at %.1f%%, outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
}

# Find each partition's pin edge, which faces the spine
set database $::env(CHECK_TOP_DB)
puts "utilization: reading $database"
set block [open_block $database]
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "cdep_tile"} continue
    set box [$inst getBBox]
    set distances {west 0.0 east 0.0 south 0.0 north 0.0}
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        dict set distances west [expr {[dict get $distances west] + $x - [$box xMin]}]
        dict set distances east [expr {[dict get $distances east] + [$box xMax] - $x}]
        dict set distances south [expr {[dict get $distances south] + $y - [$box yMin]}]
        dict set distances north [expr {[dict get $distances north] + [$box yMax] - $y}]
        incr pins
    }
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict set partitions [$inst getName] [list $box $edge]
    puts [format "utilization: %s at (%.3f, %.3f) %s, %d pins on its %s edge" [$inst getName] \
        [um $block [$box xMin]] [um $block [$box yMin]] [$inst getOrient] $pins $edge]
}
if {[dict size $partitions] != 4} {
    puts "utilization FAIL: [dict size $partitions] partitions in $database, expected 4"
    exit 1
}

# Measure the gap on each side of each partition to the next partition or the die edge
set widest 0.0
dict for {name entry} $partitions {
    lassign $entry box edge
    foreach side {west east south north} {
        set horizontal [expr {$side in {west east}}]
        set gap [switch $side {
            west { expr {[$box xMin] - [$die xMin]} }
            east { expr {[$die xMax] - [$box xMax]} }
            south { expr {[$box yMin] - [$die yMin]} }
            north { expr {[$die yMax] - [$box yMax]} }
        }]
        set neighbor "die edge"
        dict for {other other_entry} $partitions {
            if {$other eq $name} continue
            set other_box [lindex $other_entry 0]
            if {$horizontal} {
                set facing [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
            } else {
                set facing [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
            }
            if {!$facing} continue
            set distance [switch $side {
                west { expr {[$box xMin] - [$other_box xMax]} }
                east { expr {[$other_box xMin] - [$box xMax]} }
                south { expr {[$box yMin] - [$other_box yMax]} }
                north { expr {[$other_box yMin] - [$box yMax]} }
            }]
            if {$distance >= 0 && $distance < $gap} {
                set gap $distance
                set neighbor $other
            }
        }
        set width [um $block $gap]
        if {$side eq $edge} {
            puts [format "utilization:   %s %-5s %8.3f um to %s, spine" $name $side $width $neighbor]
            continue
        }
        puts [format "utilization:   %s %-5s %8.3f um to %s" $name $side $width $neighbor]
        if {$width > $widest} { set widest $width }
        if {$width > $channel_limit} {
            lappend failures [format "channel %s %s %.3f um wide, limit %.0f um" $name $side $width $channel_limit]
        }
    }
}
puts [format "utilization: widest plain channel %.3f um, limit %.0f um" $widest $channel_limit]

if {[llength $failures]} {
    puts "utilization FAIL: [join $failures {; }]"
    exit 1
}
puts "utilization PASS"

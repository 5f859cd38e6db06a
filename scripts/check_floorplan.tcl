# Floorplan and scan check

set level $::env(CDEP_LEVEL)
set database $::env(CDEP_DATABASE)
set config $::env(CDEP_CONFIG)
set failures 0

proc check {ok message} {
    global failures
    if {$ok} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

# Read the flow's settings, the level's config over the shared one
set settings {}
foreach file [list [file join [file dirname $config] .. common.mk] $config] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $channel
}

set targets {
    cdep_tile {utilization 0.52 density 0.70 layer M6 chains 8 base 0 pins south}
    cdep_tile_orientations {x0 MY x1 R0 x2 MY x3 R0 y0 MY y1 R0 y2 MY y3 R0 z0 MY z1 R0 z2 MY z3 R0}
    cdep_top {density 0.70 layer M7 chains 8 base 32 pins west}
    cdep_top_orientations {u_tile0 R0 u_tile1 MX u_tile2 MY u_tile3 R180}
}
set target [dict get $targets $level]
puts "checking $level in $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Routing layers
puts "routing layers"
check [expr {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $target layer]}] \
    "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], target [dict get $target layer]"
set top_level [[[ord::get_db] getTech] findLayer [dict get $target layer]]
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} { incr high }
    }
}
check [expr {$high == 0}] "$high signal shapes above [dict get $target layer]"

# Outline and utilization
puts "outline and utilization"
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$level eq "cdep_tile"} {
    check [expr {abs($die_width / $die_height - 2.0) < 0.01}] [format "die %.3f x %.3f um, aspect %.3f, target 2:1" $die_width $die_height [expr {$die_width / $die_height}]]
}
set area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $cell}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $cell}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
set density [expr {($area - $macro_area) / ($core_area - $macro_area)}]
if {[dict exists $target utilization]} {
    check [expr {$utilization <= [dict get $target utilization]}] \
        [format "utilization %.1f%% with taps and macros, at most %.0f%% before the tree and repair" [expr {100 * $utilization}] [expr {100 * [dict get $target utilization]}]]
}
check [expr {$density <= [dict get $target density]}] \
    [format "cells fill %.1f%% of the area beside the macros, at most %.0f%%" [expr {100 * $density}] [expr {100 * [dict get $target density]}]]

# Macros inside the core, on the grid, apart, with no cell in their halo
puts "macros"
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
if {$level eq "cdep_top"} {
    set halo_x [expr {round(1.08 * $dbu)}]
    set halo_y [expr {round(0.54 * $dbu)}]
}
set boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    check [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$macro getPlacementStatus])"
    foreach other $boxes {
        lassign $other other_name other_box
        set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
        if {!$apart} { check 0 "$name overlaps $other_name" }
    }
    lappend boxes [list $name $box]
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach other $boxes {
        lassign $other name macro
        if {[$box xMax] > [$macro xMin] - $halo_x && [$box xMin] < [$macro xMax] + $halo_x && [$box yMax] > [$macro yMin] - $halo_y && [$box yMin] < [$macro yMax] + $halo_y} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside a macro halo of [um $halo_x] x [um $halo_y] um"

# Macro orientation and rows
puts "macro orientation"
set orientations [dict get $targets ${level}_orientations]
foreach macro $macros {
    set name [$macro getName]
    set orientation [$macro getOrient]
    if {$level eq "cdep_tile" && [regexp {u_bank_([xyz][0-3])} $name -> key]} {
        check [expr {$orientation eq [dict get $orientations $key]}] "$name is $orientation, target [dict get $orientations $key]"
        check [expr {[$core yMax] - [[$macro getBBox] yMax] < 0.27 * $dbu}] "$name stands along the north edge"
    } elseif {[dict exists $orientations $name]} {
        check [expr {$orientation eq [dict get $orientations $name]}] "$name is $orientation, target [dict get $orientations $name]"
    } elseif {[[$macro getMaster] getName] eq "fakeram_256x64"} {
        check [expr {$orientation eq "R0"}] "$name is $orientation, pins facing west"
    } else {
        check 0 "$name has no target orientation"
    }
}

# Pin sides
puts "pins"
set wrong 0
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr count
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[dict get $target pins] eq "south"} {
                set ok [expr {$layer eq "M5" && [$box yMin] == [$die yMin] && $x > ([$die xMin] + [$die xMax]) / 2}]
            } else {
                set partition [[ord::get_db] findMaster cdep_tile]
                set low [$partition getHeight]
                set ok [expr {$layer in {M4 M6} && [$box xMin] == [$die xMin] && $y > $low && $y < [$die yMax] - $low}]
            }
            if {!$ok} {
                incr wrong
                if {$wrong <= 5} { puts "        [$bterm getName] on $layer at ([um $x], [um $y])" }
            }
        }
    }
}
if {[dict get $target pins] eq "south"} {
    check [expr {$wrong == 0}] "$wrong of $count pins off the east half of the south edge on M5"
} else {
    check [expr {$wrong == 0}] "$wrong of $count pins off the west edge of the spine on M4 and M6"
}

# Scan chains: follow each from scan_in through SI and QN, across buffers and inverters, to scan_out
puts "scan chains"
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[loads $out] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    return $found
}
set stitched {}
set chain_count 0
for {set index [dict get $target base]} {$index < [dict get $target base] + [dict get $target chains]} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        check 0 "scan_in\[$index\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next ""
        foreach load [loads $net] {
            lassign $load kind object
            if {$kind eq "port" && [string match scan_out* $object]} { set end $object }
            if {$kind eq "flop"} { set next $object }
        }
        if {$next eq "" || [dict exists $stitched [$next getName]]} break
        dict set stitched [$next getName] $index
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set ok [expr {$end eq "scan_out\[$index\]" && $length > 0 && $length <= 1000}]
    check $ok "chain $index: $length flops, scan_in\[$index\] to [expr {$end eq "" ? "nothing" : $end}]"
    incr chain_count
}
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
set flops 0
set enabled 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[regexp {^(SDFH|ICG)} $master]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && [dict exists $enable_nets [$net getName]]} { incr enabled }
    }
}
set gates [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(SDFH|ICG)}]]
check [expr {$enabled == $gates}] "$enabled of $gates scan flops and clock gates enabled by scan_en"
check [expr {[dict size $stitched] == $flops}] "[dict size $stitched] of $flops flops on a chain"
check [expr {$chain_count == [dict get $target chains]}] "$chain_count chains, target [dict get $target chains]"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]

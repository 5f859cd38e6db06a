# Bump feed points

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(CDEP_BUMP_PITCH)
set reach [expr {$::env(CDEP_PAD) / 2.0}]

# Collect the M9 straps of each supply net
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}

# Bumps on the pitch grid, VDD and VSS alternating, each fed on the straps under its pad
set sources {VDD {} VSS {}}
set columns [expr {int([$die xMax] / double($dbu) / $pitch)}]
set rows [expr {int([$die yMax] / double($dbu) / $pitch)}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {($column + 0.5) * $pitch}]
        set y [expr {($row + 0.5) * $pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set fed 0
        foreach strap [dict get $straps $net] {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $reach || $y < $low || $y > $high} continue
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $y]
            incr fed
        }
        if {!$fed} {
            utl::error FLW 960 "bump $net at ($x, $y) has no M9 strap under its pad"
        }
    }
}

# Write the feed points for the sign-off configuration
set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $file
utl::info FLW 961 "[llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points under ${columns} x ${rows} bumps"

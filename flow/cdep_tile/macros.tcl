# Bank row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the twelve banks by component and number
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {u_bank_([xyz])([0-3])} [$inst getName] -> component number]} {
        utl::error FLW 910 "bank [$inst getName] has no component and number in its name"
    }
    dict set banks $component$number $inst
}
if {[dict size $banks] != 12} {
    utl::error FLW 911 "found [dict size $banks] banks, expected 12"
}

# Share each pin channel between the two banks of a pair
set master [[dict get $banks x0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set channel [expr {($right - $left - 12 * $bank_width) / 6.0}]
set y [expr {floor(($top - $bank_height) / 0.048) * 0.048}]
utl::info FLW 912 [format "bank row: channel %.2f um, row at y %.2f um" $channel $y]

# Place the pairs west to east, pins facing into their channel, on the site grid
set site 0.054
set pair 0
foreach {west east} {x0 x1 x2 x3 y0 y1 y2 y3 z0 z1 z2 z3} {
    set x [expr {ceil(($left + $pair * (2 * $bank_width + $channel)) / $site - 1e-6) * $site}]
    place_macro -macro_name [[dict get $banks $west] getName] -location [list $x $y] -orientation MY
    set x [expr {floor(($left + $pair * (2 * $bank_width + $channel) + $bank_width + $channel) / $site + 1e-6) * $site}]
    place_macro -macro_name [[dict get $banks $east] getName] -location [list $x $y] -orientation R0
    incr pair
}

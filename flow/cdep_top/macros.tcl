# Partitions and seam buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set track 0.048

# Turn every partition's pin edge to the spine
set places {
    u_tile0 {west north R0}
    u_tile1 {west south MX}
    u_tile2 {east north MY}
    u_tile3 {east south R180}
}
set found 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "cdep_tile"} continue
    set name [$inst getName]
    if {![dict exists $places $name]} {
        utl::error FLW 951 "partition $name has no place in the floorplan"
    }
    lassign [dict get $places $name] column row orientation
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set east [expr {ceil(($width + $::env(CDEP_CHANNEL) - 0.024) / $track) * $track + 0.024}]
    set x [expr {$column eq "west" ? 0 : $east}]
    set y [expr {$row eq "south" ? 0 : $die_height - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr found
}
if {$found != 4} {
    utl::error FLW 952 "found $found partitions, expected 4"
}
set spine_low $height
set spine_high [expr {$die_height - $height}]

# Stand the seam buffers in a row at the spine's east end, pins facing west
set gap $::env(CDEP_SEAM_GAP)
set seams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp {u_seam(\d)} [$inst getName] -> number]} {
        utl::error FLW 953 "seam buffer [$inst getName] has no number in its name"
    }
    dict set seams $number $inst
}
set master [[dict get $seams 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set y [expr {round(($spine_low + $spine_high - $height) / 2.0 / 0.048) * 0.048}]
foreach number [lsort -integer [dict keys $seams]] {
    set slot [expr {[dict size $seams] - 1 - $number}]
    set x [expr {floor(($die_width - $width - $slot * ($width + $gap)) / 0.054) * 0.054}]
    place_macro -macro_name [[dict get $seams $number] getName] -location [list $x $y] -orientation R0
}

# Top outline

set db [ord::get_db]
set partition [$db findMaster cdep_tile]
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {[$partition getWidth] / double($dbu)}]
set height [expr {[$partition getHeight] / double($dbu)}]
set track 0.048
set row 0.270

# Two columns of partitions around the channel, two rows around the spine
# Put the east column's M5 pins on track when mirrored, as place_macro does, and the die on the site grid
set east [expr {ceil(($width + $::env(CDEP_CHANNEL) - 0.024) / $track) * $track + 0.024}]
set spine [expr {ceil($::env(CDEP_SPINE) / $row) * $row}]
set die_width [expr {ceil(($east + $width) / 0.054 - 1e-6) * 0.054}]
set die_height [expr {2 * $height + $spine}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
utl::info FLW 950 [format "outline: partitions %.3f x %.3f um, east column at x %.3f um, spine %.2f um, die %.3f x %.3f um" \
    $width $height $east $spine $die_width $die_height]

# Top pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set partition [$db findMaster cdep_tile]
set spine_low [expr {[$partition getHeight] / double($dbu)}]
set spine_high [expr {[$die yMax] / double($dbu) - $spine_low}]

# Order the ports south to north by interface, bits ascending
set order {ptcl0_valid ptcl0_data ptcl0_ready ptcl1_valid ptcl1_data ptcl1_ready
    clk rst_n ring_clk ring_rst_n scan_clk test_mode scan_en scan_in scan_out
    ring_in_valid ring_in_data ring_out_valid ring_out_data
    cur_ready cur_valid cur_last cur_data}
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    set rank [lsearch -exact $order $base]
    if {$rank < 0} {
        utl::error FLW 955 "port $name has no place in the pin order"
    }
    lappend ports [list $rank [expr {$bit eq "" ? 0 : $bit}] $name]
}
set ports [lsort -integer -index 1 $ports]
set ports [lsort -integer -index 0 $ports]

# Alternate M4 and M6 along the west edge of the spine, each pin on its layer's track
set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set start [expr {$spine_low + 1.0}]
set end [expr {$spine_high - 1.0}]
set count [llength $ports]
set step [expr {($end - $start) / ($count - 1)}]
if {$step < 0.064} {
    utl::error FLW 956 "$count pins do not fit the west edge of the spine"
}
set index 0
foreach port $ports {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign [dict get $tracks $layer] offset pitch width
    set y [expr {round(($start + $index * $step - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name [lindex $port 2] -layer $layer -location [list 0 $y] -pin_size [list 0.216 $width] -force_to_die_boundary
    incr index
}
utl::info FLW 957 [format "placed %d pins on M4 and M6 from y %.2f to %.2f um, %.3f um apart" $count $start $end $step]

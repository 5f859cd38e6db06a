# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 0.048
set offset 0.012

# Order the ports by interface, bits ascending
set order {ptcl_valid ptcl_data ptcl_credit cfg_charge ctl_clear ctl_done ctl_retire ctl_drop ctl_overflow
    clk rst_n test_mode scan_en bist_start bist_done bist_fail scan_in scan_out drn_req drn_line drn_valid drn_data}
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    set rank [lsearch -exact $order $base]
    if {$rank < 0} {
        utl::error FLW 920 "port $name has no place in the pin order"
    }
    lappend ports [list $rank [expr {$bit eq "" ? 0 : $bit}] $name]
}
set ports [lsort -integer -index 1 $ports]
set ports [lsort -integer -index 0 $ports]

# Spread them over the east half of the south edge, on M5 tracks
set start [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu + 2.0}]
set end [expr {[$die xMax] / double($dbu) - 2.0}]
set count [llength $ports]
set step [expr {($end - $start) / ($count - 1)}]
if {$step < 2 * $pitch} {
    utl::error FLW 921 "$count pins do not fit the east half of the south edge"
}
set index 0
foreach port $ports {
    set x [expr {round(($start + $index * $step - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name [lindex $port 2] -layer M5 -location [list $x 0] -pin_size {0.024 0.216} -force_to_die_boundary
    incr index
}
utl::info FLW 922 [format "placed %d pins on M5 from x %.2f to %.2f um, %.3f um apart" $count $start $end $step]

# East VDD strap on M7

# The M7 pattern (a VSS and a VDD strap every 10.8 um) leaves the east edge with a VSS strap
# at 208.0 um and the last VDD strap at 198.3 um, so the east bank (u_bank_z3) dropped 10.2 mV
# on VDD (1.46%, limit 1.0%) while every other bank stayed under 5.2 mV. Where a supply's
# east-most M7 strap lies more than half a pitch from the core's east edge, a strap of that
# supply is added one strap width and one spacing west of the other supply's east-most strap
# and within its own M6 straps, joined to each M6 strap of its net that crosses it by the grid's own via, and made a pin.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

proc m7_straps {net} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $::m7} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 $found]
}

set pitch [expr {round(10.8 * $dbu)}]
set added 0
foreach {name other} {VDD VSS VSS VDD} {
    set net [$block findNet $name]
    set straps [m7_straps $net]
    set others [m7_straps [$block findNet $other]]
    lassign [lindex $straps end] x0 y0 x1 y1
    if {[$core xMax] - $x1 <= $pitch / 2} continue
    lassign [lindex $others end] ox0
    set width [expr {$x1 - $x0}]

    # Stay within the east end of the net's M6 straps, which the grid trimmed
    set m6_east Inf
    foreach each [$net getSWires] {
        foreach box [$each getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} { set m6_east [expr {min($m6_east, [$box xMax])}] }
        }
    }
    set new_x1 [expr {int(min($ox0 - $width, $m6_east))}]
    set new_x0 [expr {$new_x1 - $width}]

    # The via between M6 and M7 that the grid used on this net, and where it sits on its straps
    set template ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[$via getBottomLayer] eq $m6 && [$via getTopLayer] eq $m7} {
                set template $box
                break
            }
        }
        if {$template ne ""} break
    }
    if {$template eq ""} {
        utl::error FLW 980 "$name has no via between M6 and M7 to copy"
    }
    set via [expr {[$template getTechVia] ne "NULL" ? [$template getTechVia] : [$template getBlockVia]}]

    set rows {}
    foreach each [$net getSWires] {
        foreach box [$each getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            if {[$box xMin] > $new_x0 || [$box xMax] < $new_x1} continue
            lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set swire [$template getSWire]
    odb::dbSBox_create $swire $m7 $new_x0 $y0 $new_x1 $y1 STRIPE
    foreach y [lsort -integer -unique $rows] {
        odb::dbSBox_create $swire $via [expr {($new_x0 + $new_x1) / 2}] $y STRIPE
    }
    set cuts [llength [lsort -unique $rows]]
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    odb::dbBox_create $pin $m7 $new_x0 $y0 $new_x1 $y1
    $pin setPlacementStatus FIRM
    utl::info FLW 981 [format "added a %s strap on M7 from %.3f to %.3f um, joined at %d M6 straps" \
        $name [expr {$new_x0 / double($dbu)}] [expr {$new_x1 / double($dbu)}] $cuts]
    incr added
}
utl::info FLW 982 "$added supply straps added on M7"

# Rail segments that the grid does not reach

# The channel between the partition columns leaves a 5.8 um piece of the bottom row whose VSS
# rail meets no strap, and the final report's connectivity check stopped on it (PSM-0069). A
# rail piece on M2 that no via of its net leaves upwards is removed with its M1 twin, and so are
# the cells that sit on it, which may only be fill, taps and end caps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m1 [[ord::get_db_tech] findLayer M1]
set m2 [[ord::get_db_tech] findLayer M2]

proc via_of {box} {
    expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}
}

set removed_cells 0
set removed_rails 0
foreach name {VDD VSS} {
    set net [$block findNet $name]

    # Where a via of the net leaves M2 upwards, by rail height
    set exits {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [[via_of $box] getBottomLayer] ne $m2} continue
            dict lappend exits [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
    }

    foreach swire [$net getSWires] {
        set rails {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m2} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set reached 0
            if {[dict exists $exits $y]} {
                foreach range [dict get $exits $y] {
                    lassign $range low high
                    if {$high >= [$box xMin] && $low <= [$box xMax]} { set reached 1; break }
                }
            }
            if {!$reached} { lappend rails $box }
        }
        foreach rail $rails {
            set x0 [$rail xMin]
            set x1 [$rail xMax]
            set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
                if {[$box yMin] != $y && [$box yMax] != $y} continue
                set type [[$inst getMaster] getType]
                if {![string match CORE_SPACER* $type] && ![string match ENDCAP* $type] && $type ne "CORE_WELLTAP"} {
                    utl::error FLW 990 "[$inst getName] ([[$inst getMaster] getName]) sits on an unreached $name rail"
                }
                odb::dbInst_destroy $inst
                incr removed_cells
            }
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m1} continue
                if {[$box xMin] == $x0 && [$box xMax] == $x1 && ([$box yMin] + [$box yMax]) / 2 == $y} {
                    odb::dbSBox_destroy $box
                }
            }
            utl::info FLW 991 [format "removed the %s rail piece from %.3f to %.3f um at y %.3f um" $name \
                [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y / double($dbu)}]]
            odb::dbSBox_destroy $rail
            incr removed_rails
        }
    }
}
utl::info FLW 992 "$removed_rails unreached rail pieces and $removed_cells cells on them removed"

# Faster drivers for nets over their slew limit

# The partition's ECO step, and the last step of the top's (cdep_top/vt_eco.tcl).
# The partition's routed database has 16 pins at 0.3265 ns of slew against 0.32 at SS (44 at
# FF), and the ECO repair that buffers them stopped in rerouting (DRT-1231). A faster flavour
# of a cell has the same footprint and pins, so each such net's driver moves one Vt faster
# (RVT to LVT, LVT to SLVT) and no wire changes. The ECO step has read the routed parasitics.

set swapped {}
for {set round 0} {$round < 3} {incr round} {
    with_output_to_variable report { report_check_types -max_slew -violators }
    set count [dict size $swapped]
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L faster] || [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL faster]} {
                set new [[ord::get_db] findMaster $faster]
                if {$new ne "NULL" && [$new getWidth] == [[$driver getMaster] getWidth] && [$driver swapMaster $new]} {
                    dict lappend swapped [$driver getName] $master $faster
                }
            }
        }
    }
    if {[dict size $swapped] == $count} break
}
dict for {name change} $swapped { puts "slew: $name [join $change { to }]" }
utl::info FLW 983 "[dict size $swapped] drivers of nets over their slew limit made faster"

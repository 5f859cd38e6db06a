# Shift-mode hold by slower flavours on the routed database

# Run signoff-4 left shift-mode hold at -1.07 ps at SS (1 endpoint) and -3.48 ps at TT (4),
# status_dropped[3] into u_ring/dropped[3] D, from the core's tree into the ring's. The routed
# repair that would buffer such paths stops in rerouting (DRT-1231, see the ECO section of the
# level's configuration). A slower flavour of a cell has the same footprint and pins, so a cell
# on such a path moves one Vt slower (SLVT to LVT, LVT to RVT) where its setup has room in both
# modes, and no wire changes. Slower cells only add delay, so no hold elsewhere gets worse.
#
# The flow times the slow and fast corners; sign-off also times the typical one, where this
# class read 2.4 ps below the slow corner. So the target is a 10 ps margin, and a cell moves
# only where its worst setup slack in either mode is above 60 ps, several times the few
# picoseconds that one step slower adds. The ECO step has read the routed parasitics.
# Times are in ps, the constraints' unit.
set hold_target 10
set setup_room 60
set most_rounds 6

# Shift mode: scan_clk reaches both trees through the clock muxes. The tree step's shift-mode
# hold repair left its clock in the constraints, stopped by test_mode at 0; make one if not.
if {[llength [get_clocks -quiet shift_hold]] == 0} {
    create_clock -name shift_hold -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks shift_hold]
    set_clock_uncertainty -hold 8 [get_clocks shift_hold]
    set_clock_groups -name shift_hold_eco -asynchronous -group [get_clocks shift_hold] -group [get_clocks {clk ring_clk}]
}
proc shift_mode {on} {
    set_case_analysis $on [get_ports test_mode]
    set_case_analysis $on [get_ports scan_en]
}

proc slower {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[regsub "${from}\$" $master $to name]} {
            set new [[ord::get_db] findMaster $name]
            if {$new ne "NULL" && [$new getWidth] == [[[ord::get_db] findMaster $master] getWidth]} { return $name }
            return ""
        }
    }
    return ""
}

# The standard cells on the data paths of the endpoints below the target, by their output pins
proc hold_cells {target} {
    set cells {}
    foreach end [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock]} continue
            dict set cells [$inst getName] $pin
        }
    }
    return $cells
}

proc worst_hold {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }

set swapped {}
shift_mode 1
puts [format "shift-mode hold before the swap: %.1f ps" [worst_hold]]
for {set round 0} {$round < $most_rounds} {incr round} {
    shift_mode 1
    set cells [hold_cells $hold_target]
    if {[dict size $cells] == 0} break
    set room {}
    dict for {name pin} $cells { dict set room $name [get_property $pin slack_max] }
    shift_mode 0
    set moved 0
    dict for {name pin} $cells {
        set slack [expr {min([dict get $room $name], [get_property $pin slack_max])}]
        if {$slack < $setup_room} continue
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set to [slower $master]
        if {$to eq ""} continue
        if {![$inst swapMaster [[ord::get_db] findMaster $to]]} continue
        dict lappend swapped $name $master $to
        incr moved
    }
    if {$moved == 0} break
}
shift_mode 1
set after [worst_hold]
shift_mode 0
dict for {name change} $swapped { puts "hold: $name [lindex $change 0] to [lindex $change end]" }
puts [format "shift-mode hold after the swap: %.1f ps" $after]
utl::info FLW 984 "[dict size $swapped] cells on shift-mode hold paths made slower"

# Routed timing by cell flavours

# The routed repair that would buffer the last misses stops in rerouting (DRT-1231, see the ECO
# section of the level's configuration). A faster or slower flavour of a cell has the same
# footprint and pins, so this step moves cells by Vt (RVT, LVT, SLVT) on the routed database and
# no wire changes. The ECO step has read the routed parasitics. Times are in ps, the
# constraints' unit.
#
# 1. Functional setup: a cell on a path below 5 ps of setup moves one Vt faster where its hold
#    in both modes has 20 ps of room. With the port-skew step's delay stages the drain's FIFO
#    entries missed by 1.6 ps at the slow corner (their paths run over RVT and LVT cells).
#    Then the registers at both ends of a path still below the target move the same way, under
#    the same room at their outputs: the launch register's clock-to-output and the capture
#    register's setup time both fall. In run signoff-11 the cells of the drain's seam sum were
#    all SLVT after the first step, and u_drain/work_gen[0].word[63] stayed at -2.0 ps; its
#    two LVT registers as SLVT gave +4.1 ps.
# 2. Shift-mode hold between the core's registers and the ring's: in shift mode scan_clk reaches
#    the ring through a chain of BUFx2 (shift_balance.tcl) that ring_clk does not pass. Making
#    stages of it faster moves the ring's registers earlier in shift mode only, which the paths
#    from the core into the ring need (-1.07 ps at SS and -3.48 ps at TT in run signoff-4) and the
#    paths from the ring out give. A stage changes while the core-to-ring side is below 10 ps
#    and the ring-to-core side stays above it after the change. Then a cell on a data path still
#    below 10 ps moves one Vt slower where its setup in both modes has 60 ps of room.
# 3. Port-register skew, below.
# 4. Slew: the driver of a net over its limit moves one Vt faster (the partition's step).
#
# The flow times the slow and fast corners. Sign-off also times the typical one, where the
# shift-mode misses read 2.4 ps below the slow corner, hence the 10 ps margin.
set setup_target 5
set setup_room 60
set hold_target 10
set hold_room 20
set most_rounds 6

# Shift mode: scan_clk reaches both trees through the clock muxes. The tree step's shift-mode
# hold repair left its clock in the constraints, stopped by test_mode at 0; make one if not.
source [file join [file dirname [info script]] tree_shared.tcl]
if {[llength [get_clocks -quiet shift_hold]] == 0} { shift_hold_clock }

proc flavour {master way} {
    set steps [expr {$way eq "slower" ? {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} : {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}}]
    foreach {from to} $steps {
        if {[regsub "${from}\$" $master $to name]} {
            set new [[ord::get_db] findMaster $name]
            if {$new ne "NULL" && [$new getWidth] == [[[ord::get_db] findMaster $master] getWidth]} { return $name }
            return ""
        }
    }
    return ""
}

set changed {}
proc move {inst way} {
    set master [[$inst getMaster] getName]
    set to [flavour $master $way]
    if {$to eq "" || ![$inst swapMaster [[ord::get_db] findMaster $to]]} { return 0 }
    dict lappend ::changed [$inst getName] $master $to
    return 1
}

# The standard cells on the data paths between registers below a slack, by their output pins.
# A path's pins run from its endpoint back through its launching clock's tree, which stays
# untouched. The ports' paths are left out: the tree step times the ring's inputs 60 ps inside
# their shift-mode budget (shift_hold.tcl), and sign-off found no port among the misses.
proc path_cells {side target} {
    set cells {}
    foreach end [find_timing_paths -from [all_registers] -path_delay $side -slack_max $target \
                     -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $end startpoint]]
        foreach pin [[$end path] pins] {
            if {[get_full_name $pin] eq $start} break
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock]} continue
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            dict set cells [$inst getName] $pin
        }
    }
    return $cells
}

proc worst {from to side} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { return 1e30 }
    return [get_property [lindex $ends 0] slack]
}

# The worst slack at a cell's output pin over both modes
proc both_modes {cells property} {
    set found {}
    shift_mode 1
    dict for {name pin} $cells { dict set found $name [get_property $pin $property] }
    shift_mode 0
    dict for {name pin} $cells { dict set found $name [expr {min([dict get $found $name], [get_property $pin $property])}] }
    return $found
}

set block [ord::get_db_block]
shift_mode 0
set ring_pins [all_registers -clock ring_clk]
set core_pins [all_registers -clock clk]
set registers [all_registers]
proc report_eco {when} {
    shift_mode 0
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    shift_mode 1
    set into [worst $::core_pins $::ring_pins min]
    set out [worst $::ring_pins $::core_pins min]
    set hold [worst $::registers $::registers min]
    shift_mode 0
    puts [format "%s: functional setup %.1f ps (all paths); shift-mode hold core to ring %.1f ps, ring to core %.1f ps, between all registers %.1f ps" \
        $when $setup $into $out $hold]
}
report_eco "before the flavour changes"

# Move the cells on the paths of one side below a target one flavour a round, where the other
# side has room in both modes, until no path is left below the target or no cell can move
proc flavour_rounds {mode side target room_property room way} {
    for {set round 0} {$round < $::most_rounds} {incr round} {
        shift_mode $mode
        set cells [path_cells $side $target]
        if {[dict size $cells] == 0} break
        set found [both_modes $cells $room_property]
        set moved 0
        dict for {name pin} $cells {
            if {[dict get $found $name] >= $room} { incr moved [move [$::block findInst $name] $way] }
        }
        if {$moved == 0} break
    }
}

# 1. Functional setup, on the data paths and then at their registers
flavour_rounds 0 max $setup_target slack_min $hold_room faster

proc register_cells {target} {
    set cells {}
    foreach end [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -slack_max $target \
                     -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock]} continue
            set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
            if {[llength $outputs] == 0} continue
            dict set cells [$inst getName] [lindex $outputs 0]
        }
    }
    return $cells
}

for {set round 0} {$round < $most_rounds} {incr round} {
    set cells [register_cells $setup_target]
    if {[dict size $cells] == 0} break
    set found [both_modes $cells slack_min]
    set moved 0
    dict for {name pin} $cells {
        if {[dict get $found $name] >= $hold_room} { incr moved [move [$block findInst $name] faster] }
    }
    if {$moved == 0} break
}
report_eco "after functional setup"

# 2. Shift-mode hold: the ring's scan_clk leg, then the data paths
set stages {}
foreach inst [$block getInsts] {
    if {[string match shift_balance_* [$inst getName]]} { lappend stages [$inst getName] }
}
set stages [lsort -dictionary $stages]
shift_mode 1
foreach name $stages {
    set into [worst $core_pins $ring_pins min]
    if {$into >= $hold_target} break
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![move $inst faster]} continue
    if {[worst $ring_pins $core_pins min] < $hold_target || [worst $core_pins $ring_pins min] <= $into} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict unset changed $name
        break
    }
}
flavour_rounds 1 min $hold_target slack_max $setup_room slower
shift_mode 0
report_eco "after shift-mode hold"

# 3. Port-register skew: a register that the port-skew step gave delay stages of its own and that
#    still arrives more than 12 ps before the port registers' mean, the tree step's window, gets
#    those stages one Vt slower, one at a time, while functional setup and hold stay as they were
#    or above zero. On the routed database of run top-fix-1 this view put the router's stream
#    counters 18.0 ps before a mean of 643.5 ps, where sign-off put them 47.7 ps before its mean
#    of 673.2 ps at SS (against 47.15): the same arrival, with sign-off's mean 30 ps later.
if {![namespace exists ::clock_arrival]} { source /opt/signoff/sdc.tcl }
proc port_spread {registers mean} {
    set low 0.0
    set high 0.0
    dict for {name pin} $registers {
        set offset [expr {[register_arrival $pin] - $mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
    return [format "%.1f ps to %+.1f ps" [expr {$low * 1e12}] [expr {$high * 1e12}]]
}
set port_early 12e-12
shift_mode 0
sta::worst_slack_cmd max
set port_list [port_registers]
set port_center [port_mean $port_list]
puts "port registers: [dict size $port_list], mean [format %.1f [expr {$port_center * 1e12}]] ps, spread [port_spread $port_list $port_center]"
dict for {name pin} $port_list {
    if {[register_arrival $pin] >= $port_center - $port_early} continue
    set stages {}
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![is_own_buffer port_skew $driver]} break
        lappend stages $driver
        set net [[$driver findITerm A] getNet]
    }
    foreach stage $stages {
        set setup [sta::worst_slack_cmd max]
        if {[register_arrival $pin] >= $port_center - $port_early} break
        set hold [sta::worst_slack_cmd min]
        set master [[$stage getMaster] getName]
        if {![move $stage slower]} continue
        if {[sta::worst_slack_cmd max] < min(0.0, $setup) || [sta::worst_slack_cmd min] < min(0.0, $hold)} {
            $stage swapMaster [[ord::get_db] findMaster $master]
            dict unset changed [$stage getName]
        }
    }
}
sta::worst_slack_cmd max
set port_center [port_mean $port_list]
puts "port registers after: mean [format %.1f [expr {$port_center * 1e12}]] ps, spread [port_spread $port_list $port_center]"

# 4. Slew, with the partition's step
source [file join [file dirname [info script]] .. slew_eco.tcl]

dict for {name change} $changed { puts "flavour: $name [lindex $change 0] to [lindex $change end]" }
report_eco "after the flavour changes"
utl::info FLW 984 "[dict size $changed] cells changed flavour"

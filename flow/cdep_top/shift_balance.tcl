# Ring tree in shift mode

# In test mode scan_clk drives both trees through the clock muxes, and the ring's short tree
# reached its registers about 450 ps before the core's, so that every functional path between
# the two failed hold in shift by up to 409 ps. A chain of buffers on the ring mux's scan_clk
# input delays the ring's registers to the core's mean arrival. ring_clk does not pass through it.

# Find the ring's clock mux, the cell with one input from ring_clk and one from scan_clk
proc from_port {net port} {
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set ring_mux ""
set scan_pin ""
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    set ring_input ""
    set scan_input ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[from_port [$iterm getNet] ring_clk]} { set ring_input $iterm }
        if {[from_port [$iterm getNet] scan_clk]} { set scan_input $iterm }
    }
    if {$ring_input ne "" && $scan_input ne ""} {
        set ring_mux $inst
        set scan_pin $scan_input
    }
}
if {$ring_mux eq ""} {
    utl::error FLW 995 "no cell takes both ring_clk and scan_clk"
}
utl::info FLW 996 "ring clock mux [$ring_mux getName], scan_clk on [[$scan_pin getMTerm] getName]"

# Measure both groups of registers as the shift mode clocks them
set ring_pins [lmap pin [all_registers -clock ring_clk -clock_pins] {get_full_name $pin}]
proc shift_arrivals {ring_pins} {
    set_case_analysis 1 [get_ports test_mode]
    create_clock -name shift_balance -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks shift_balance]
    estimate_parasitics -placement
    set ring {}
    set core {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] shift_balance] {
        if {[sta::get_full_name $pin] in $ring_pins} {
            lappend ring [dict get $corners slow]
        } else {
            lappend core [dict get $corners slow]
        }
    }
    delete_clock [get_clocks shift_balance]
    set_case_analysis 0 [get_ports test_mode]
    return [list [expr {[tcl::mathop::+ {*}$ring] / [llength $ring]}] [expr {[tcl::mathop::+ {*}$core] / [llength $core]}]]
}

# Add buffers beside the mux until the ring's mean arrival is within 10 ps of the core's,
# in batches sized by the delay that the last batch added
set location [box_center [$ring_mux getBBox]]
lassign [shift_arrivals $ring_pins] ring core
puts [format "shift mode before: ring registers at %.1f ps, core registers at %.1f ps" [expr {$ring * 1e12}] [expr {$core * 1e12}]]
set stages 0
set step 15e-12
while {$ring < $core - 10e-12 && $stages < 60} {
    set batch [expr {max(1, int(($core - $ring) / $step * 0.8))}]
    set before $ring
    for {set count 0} {$count < $batch} {incr count} {
        add_stage [$scan_pin getNet] [list $scan_pin] BUFx2_ASAP7_75t_L $location shift_balance_$stages
        incr stages
    }
    lassign [shift_arrivals $ring_pins] ring core
    set step [expr {max(5e-12, ($ring - $before) / $batch)}]
}
utl::info FLW 997 [format "ring tree delayed by %d stages in shift mode: ring registers at %.1f ps, core registers at %.1f ps" \
    $stages [expr {$ring * 1e12}] [expr {$core * 1e12}]]

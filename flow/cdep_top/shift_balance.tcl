# Ring tree in shift mode

# In test mode scan_clk drives both trees through the clock muxes, and the ring's short tree
# reached its registers about 450 ps before the core's, so that every functional path between
# the two failed hold in shift by up to 409 ps. A chain of buffers on the ring mux's scan_clk
# input delays the ring's registers to the core's mean arrival. ring_clk does not pass through it.

# Find the ring's clock mux, the one load of ring_clk, and the load of scan_clk (behind its
# port buffer) that feeds it: synthesis builds the mux as an AO21 with an AND2 on the scan leg
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
set ring_loads [input_loads [[$block findBTerm ring_clk] getNet]]
if {[llength $ring_loads] != 1} {
    utl::error FLW 995 "ring_clk drives [llength $ring_loads] pins, not one clock mux"
}
set ring_mux [[lindex $ring_loads 0] getInst]
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads [input_loads $scan_net]
if {[llength $scan_loads] == 1 && [string match BUF* [[[[lindex $scan_loads 0] getInst] getMaster] getName]]} {
    set scan_net [[[[lindex $scan_loads 0] getInst] findITerm Y] getNet]
}
set scan_pin ""
foreach iterm [input_loads $scan_net] {
    set inst [$iterm getInst]
    if {$inst eq $ring_mux} { set scan_pin $iterm }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load getInst] eq $ring_mux} { set scan_pin $iterm }
        }
    }
}
if {$scan_pin eq ""} {
    utl::error FLW 996 "no load of scan_clk feeds the ring's clock mux [$ring_mux getName]"
}
utl::info FLW 998 "ring clock mux [$ring_mux getName], its scan leg at [[$scan_pin getInst] getName]/[[$scan_pin getMTerm] getName]"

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
set location [box_center [[$scan_pin getInst] getBBox]]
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

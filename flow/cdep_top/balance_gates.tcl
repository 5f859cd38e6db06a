# Balance the top's gated clock branches

# The tree builder puts the clock gates on a tree of their own and balances their branches
# against the registers coarsely: after the first trees, the registers behind the 21 gates
# arrived 628 to 695 ps at SS, the drain's work words 120 ps before the drain registers that
# feed them, and the router's input registers up to 42 ps after the mean. Each gate whose
# registers arrive early gets delay buffers in front of its clock pin, outermost gates first,
# until its registers' mean arrival is within 10 ps of the latest group's.

set tolerance 10e-12
set most_stages 8

# The clock gate nearest above a register, through buffers, or "" for the tree's own registers
proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc gates_above {gate} {
    set count 0
    while {[set gate [gate_above $gate]] ne ""} { incr count }
    return $count
}

source [file join [file dirname [info script]] tree_shared.tcl]

# Delay a gate's clock pin by one stage at a time while the caller's condition holds
proc delay_gate {gate stem condition most} {
    set stages 0
    while {[uplevel 1 [list expr $condition]] && $stages < $most} {
        set clock_pin [$gate findITerm CLK]
        add_stage [$clock_pin getNet] [list $clock_pin] BUFx4_ASAP7_75t_L [box_center [$gate getBBox]] \
            ${stem}_[regsub -all {[^A-Za-z0-9_]} [$gate getName] _]_$stages
        incr stages
        update_timing
    }
    return $stages
}

# Group the core clock's registers by their gate
update_timing
set groups {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]} continue
    set gate [gate_above $inst]
    dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] $pin
}

# Aim at the latest group of at least 16 registers
set target -Inf
dict for {name pins} $groups {
    if {[llength $pins] < 16} continue
    set target [expr {max($target, [mean_arrival $pins])}]
}
puts [format "balancing %d gated groups to %.1f ps" [expr {[dict size $groups] - 1}] [expr {$target * 1e12}]]

# Outermost gates first, so that an inner gate is measured after its outer gate moved
set order {}
dict for {name pins} $groups {
    if {$name eq ""} continue
    lappend order [list [gates_above [$block findInst $name]] $name]
}
foreach entry [lsort -integer -index 0 $order] {
    set name [lindex $entry 1]
    set pins [dict get $groups $name]
    set gate [$block findInst $name]
    set before [mean_arrival $pins]
    set stages [delay_gate $gate clock_balance {[mean_arrival $pins] < $target - $tolerance} $most_stages]
    puts [format "%s: %d registers, %d stages, mean arrival %.1f ps, was %.1f ps" $name [llength $pins] $stages \
        [expr {[mean_arrival $pins] * 1e12}] [expr {$before * 1e12}]]
}


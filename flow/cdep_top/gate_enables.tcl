# Delay clock gates whose enable misses

# A gate's enable must settle before the gate's own clock, which runs ahead of its registers by
# their subtree. Where the enable misses, delay the gate further while its registers' mean has not
# passed the balancing target, so that they end at most one stage after it: the drain's port
# gate, whose enable comes from cur_ready, missed by 28 ps once balanced. Needs the port budgets of the built tree, so the
# constraints are read again first.
source $::env(CDEP_SDC)
source $::env(CDEP_FLOW_DIR)/free_scan_enable.tcl
update_timing
proc enable_slack {gate} {
    set pin [get_pins -quiet "[$gate getName]/ENA"]
    if {$pin eq ""} { return Inf }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { return Inf }
    return [expr {$slack * 1e-12}]
}
foreach entry [lsort -integer -index 0 $order] {
    set name [lindex $entry 1]
    set pins [dict get $groups $name]
    set gate [$block findInst $name]
    set before [enable_slack $gate]
    set stages [delay_gate $gate clock_enable {[enable_slack $gate] < 0 && [mean_arrival $pins] < $target} $most_stages]
    if {$stages} {
        puts [format "%s: enable slack %.1f ps after %d more stages, was %.1f ps; registers at %.1f ps" $name \
            [expr {[enable_slack $gate] * 1e12}] $stages [expr {$before * 1e12}] [expr {[mean_arrival $pins] * 1e12}]]
    }
}

# Delay clock gates whose registers' inputs are short of setup

# Where a group's inputs come within 25 ps of their setup, or miss it by up to 50 ps, while the
# paths from its registers keep 50 ps more than that, delay its gate, up to three stages. The
# drain's seam sum into work_gen[2] missed by 5.5 ps at global route, launched 98 ps after its
# capture, while the paths out of those words kept 57 ps. Larger misses are left to repair, since
# before it they come from paths not yet buffered.
proc register_pin {clock_pin port} {
    foreach pin [get_pins -of_objects [$clock_pin instance]] {
        if {[get_property $pin lib_pin_name] eq $port} { return $pin }
    }
    return ""
}
proc group_slack {pins port} {
    set worst Inf
    foreach clock_pin $pins {
        set pin [register_pin $clock_pin $port]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack * 1e-12)}] }
    }
    return $worst
}
#
# Groups that hold registers at the ports are left out. Sign-off holds those registers within
# 47.15 ps of their mean clock arrival, and such a delay moves a whole group at once, where the
# port-skew step after this one can only move registers within their gate's branch. In run
# signoff-7 two stages on the drain's port gate (input slack -12.1 ps) put its 85 cur_data
# registers 65 ps after the port registers' mean routed, one stage on a split of it 37 ps, and
# sign-off found 153 of 688 port registers over the window at SS. Routed, those inputs kept
# 94 ps of setup behind the two stages (87 ps), so about 7 ps without them: the repair after
# the tree takes such misses.
set skew_margin 25e-12
set port_names [dict keys [port_registers]]
foreach entry [lsort -integer -index 0 $order] {
    set name [lindex $entry 1]
    set pins [dict get $groups $name]
    set gate [$block findInst $name]
    set at_port 0
    foreach pin $pins {
        if {[[sta::sta_to_db_inst [$pin instance]] getName] in $port_names} { set at_port 1; break }
    }
    if {$at_port} {
        puts "$name: registers at the ports, left to the repair"
        continue
    }
    set before [group_slack $pins D]
    set stages [delay_gate $gate clock_skew \
        {[group_slack $pins D] < $skew_margin && [group_slack $pins D] > -2 * $skew_margin &&
         [group_slack $pins QN] > max([group_slack $pins D], 0) + 2 * $skew_margin} 3]
    if {$stages} {
        puts [format "%s: input slack %.1f ps after %d stages, was %.1f ps; output slack %.1f ps" $name \
            [expr {[group_slack $pins D] * 1e12}] $stages [expr {$before * 1e12}] [expr {[group_slack $pins QN] * 1e12}]]
    }
}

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

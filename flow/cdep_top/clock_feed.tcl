# Partition clock feed

source /opt/signoff/sdc.tcl

# Read the partition's insertion delay at the slow corner
set file [open $::env(CDEP_TILE_LATENCY)]
set tile_latency [expr {[dict get [read $file] slow] * 1e-12}]
close $file
puts [format "partition insertion delay at slow: %.1f ps" [expr {$tile_latency * 1e12}]]

# Add a buffer driven by net that takes over the given loads
proc add_stage {net loads master location name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc update_timing {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

proc slow_arrival {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [box_center [[$iterm getInst] getBBox]] }
    }
    foreach bterm [$net getBTerms] { return [box_center [$bterm getBBox]] }
}

# Move far registers to nearer leaves of their branch
source [file join [file dirname [info script]] clock_sinks.tcl]

# Balance the gated branches first, since the partitions are fed against the registers' mean
source [file join [file dirname [info script]] balance_gates.tcl]

# Collect the root's loads, which carry the top's own tree
set root [$block findNet [lindex $::partition_clocks 0 1]]
set root_center [driver_center $root]
set tree_loads {}
foreach load [$root getITerms] {
    if {[$load isInputSignal]} { lappend tree_loads $load }
}

# Give every partition a buffer of its own at the root, and one beside its clock pin
set feeds {}
foreach item $::partition_clocks {
    set iterm [lindex $item 0]
    set index [llength $feeds]
    set pin_center [box_center [$iterm getBBox]]
    set branch [add_stage $root {} BUFx12_ASAP7_75t_L $root_center clock_feed_${index}]
    $iterm connect [[$branch findITerm Y] getNet]
    add_stage [$iterm getNet] [list $iterm] BUFx12_ASAP7_75t_L $pin_center clock_feed_${index}_pin
    lappend feeds [list $iterm $pin_center $index]
}

# Delay the top's own tree until every partition can be fed that much earlier
update_timing
set stages 0
while {$stages < 20} {
    set mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
    set latest [tcl::mathfunc::max {*}[lmap feed $feeds {slow_arrival [lindex $feed 0]}]]
    if {$mean - $tile_latency >= $latest} break
    set delay [add_stage $root $tree_loads BUFx4_ASAP7_75t_L $root_center clock_delay_$stages]
    set tree_loads [list [$delay findITerm A]]
    incr stages
    update_timing
}
set target [expr {$mean - $tile_latency}]
puts [format "register tree delayed by %d stages, mean arrival %.1f ps, partition pins due at %.1f ps" \
    $stages [expr {$mean * 1e12}] [expr {$target * 1e12}]]

# Delay each partition pin up to its target, within 8 ps
foreach feed $feeds {
    lassign $feed iterm pin_center index
    set stages 0
    while {[slow_arrival $iterm] < $target - 8e-12 && $stages < 16} {
        add_stage [$iterm getNet] [list $iterm] BUFx4_ASAP7_75t_L $pin_center clock_feed_${index}_delay_$stages
        incr stages
        update_timing
    }
    puts [format "%s: %d delay stages, arrival %.1f ps against %.1f ps" [$iterm getName] $stages \
        [expr {[slow_arrival $iterm] * 1e12}] [expr {$target * 1e12}]]
}

# Then the gates whose enables miss against the built tree's port budgets
source [file join [file dirname [info script]] gate_enables.tcl]

# Then the registers at the ports against their mean
source [file join [file dirname [info script]] port_skew.tcl]

# Then the ring's tree against the core's in shift mode
source [file join [file dirname [info script]] shift_balance.tcl]

# And repair the hold that shift mode sees between the two domains
source [file join [file dirname [info script]] shift_hold.tcl]

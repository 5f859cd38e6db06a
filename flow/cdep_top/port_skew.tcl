# Port register skew

# Sign-off holds every register at a port within 5% of the period (47.15 ps) of the port
# registers' mean arrival. After the gates were balanced, two of the drain's FIFO entries under
# its delayed gate reached 49.7 ps at SS (run signoff-2). A late register moves up to the input
# net of its leaf buffer, and an early one gets delay stages, until each lies within 35 ps of
# the mean at the placement estimate. The estimate reads wider than the routed tree (65.5 ps
# for that entry at the tree's estimate, 49.7 ps routed), and most of the drain's output
# registers sit near +29 ps, where moving them would only add to the tree.
#
# Early registers get a narrower window. In run signoff-4 the router's stream counters under
# clkbuf_leaf_20_core_clock_regs lay inside 35 ps at this step, 42.8 ps early at the tree's end
# after the later repair and legalization, and 64.6 ps early routed at SS: the bulk of the
# registers sit under slower routed leaves, so the mean moves about 30 ps later than such a group
# from here to the routed tree, while the drain's late entries came 18 ps nearer it. So a register
# more than 12 ps early gets delay stages here.
set skew_window 35e-12
set early_window 12e-12
set most_moves 160

# The core clock's registers at the ports and their mean arrival
source [file join [file dirname [info script]] tree_shared.tcl]

update_timing
set registers [port_registers]
set mean [port_mean $registers]
set worst 0.0
dict for {name pin} $registers {
    set worst [expr {max($worst, abs([register_arrival $pin] - $mean))}]
}
puts [format "%d port registers of clk, mean arrival %.1f ps, worst skew %.1f ps" \
    [dict size $registers] [expr {$mean * 1e12}] [expr {$worst * 1e12}]]

# Move late registers up their branch, and delay early ones by a stage
set moves 0
dict for {name pin} $registers {
    if {$moves >= $most_moves} break
    set arrival [register_arrival $pin]
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$arrival > $mean + $skew_window} {
        set before [expr {$arrival - $mean}]
        set climbed 0
        while {[register_arrival $pin] > $mean + $skew_window && $climbed < 3} {
            set driver [clock_driver [$clock_pin getNet]]
            # A far register's own buffer (clock_sinks.tcl) is not a tree level: above it runs
            # the long wire that the buffer takes off the register's clock pin
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
                [is_own_buffer clock_repeater $driver]} break
            $clock_pin disconnect
            $clock_pin connect [[$driver findITerm A] getNet]
            update_timing
            incr climbed
        }
        if {$climbed == 0} continue

        # Give a register that the move left too early delay stages back. A drain FIFO entry
        # below its delayed gate sat 65 ps late, and too early one buffer up (run signoff-4).
        set stem [own_buffer_name port_skew $name]
        set stages {}
        while {[register_arrival $pin] < $mean - $early_window && [llength $stages] < 4} {
            lappend stages [add_stage [$clock_pin getNet] [list $clock_pin] BUFx2_ASAP7_75t_L [box_center [$inst getBBox]] ${stem}_[llength $stages]]
            update_timing
        }

        # Keep the move only where it brought the register nearer the mean
        if {abs([register_arrival $pin] - $mean) >= $before} {
            $clock_pin disconnect
            $clock_pin connect $net
            foreach stage [lreverse $stages] {
                set output [[$stage findITerm Y] getNet]
                odb::dbInst_destroy $stage
                odb::dbNet_destroy $output
            }
            update_timing
            continue
        }
        incr moves
    } elseif {$arrival < $mean - $early_window} {
        set stem [own_buffer_name port_skew $name]
        set stages 0
        while {[register_arrival $pin] < $mean - $early_window && $stages < 4} {
            add_stage [$clock_pin getNet] [list $clock_pin] BUFx2_ASAP7_75t_L [box_center [$inst getBBox]] ${stem}_$stages
            incr stages
            update_timing
        }
        incr moves
    }
}
set mean [port_mean $registers]
set worst 0.0
dict for {name pin} $registers {
    set worst [expr {max($worst, abs([register_arrival $pin] - $mean))}]
}
puts [format "port skew: %d registers moved, mean arrival %.1f ps, worst skew %.1f ps" \
    $moves [expr {$mean * 1e12}] [expr {$worst * 1e12}]]

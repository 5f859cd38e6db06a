# Hold in shift mode

# In shift mode scan_clk clocks both domains as one clock, so the functional paths between them,
# the handshake and the status and shadow transfers that the functional mode leaves to the
# synchronizers, are timed for hold. With the trees balanced on their means, 82 of them still
# missed by up to 142 ps at SS (acknowledge into u_ring/u_acknowledge_sync/first_stage), from
# the spread of each tree. Repair them here, 20 ps inside, with the shift mode's clocking; in the
# functional mode the same paths stay bounded by one core period.
source [file join [file dirname [info script]] tree_shared.tcl]
shift_mode 1
shift_hold_clock

# Give the inputs the shift mode's hold budget at the registers' mean arrival, as the shift
# mode's constraints do. The ring's registers sit later than that mean, and routing moved them
# 54 ps further from it than the placement estimate showed (run signoff-2: ring_in and the
# ring's scan_in missed by 81 ps), so the ports into the ring get 60 ps more.
estimate_parasitics -placement
set outside [at_mean_arrival shift_hold]
set ring_scan_in "scan_in\[[expr {$::env(CDEP_CHAIN_BASE) + [lsearch $::env(CDEP_CHAIN_CLOCKS) ring_clk]}]\]"
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set core_inputs {}
foreach port [get_ports {scan_in[*] ptcl0_valid ptcl0_data[*] ptcl1_valid ptcl1_data[*] cur_ready}] {
    if {[get_full_name $port] eq $ring_scan_in} {
        lappend ring_inputs $port
    } else {
        lappend core_inputs $port
    }
}
set_input_delay {*}$outside -min 0 -add_delay $core_inputs
set_input_delay {*}$outside -min -60 -add_delay $ring_inputs
puts [format "shift mode hold before repair: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin 20 -verbose
puts [format "shift mode hold after repair: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Keep the clock and its port delays, since OpenSTA crashes once a delay with a reference pin is
# removed. With test_mode at 0 again it reaches no register, and the clock groups keep it apart.
shift_mode 0

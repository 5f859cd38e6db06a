# Hold in shift mode

# In shift mode scan_clk clocks both domains as one clock, so the functional paths between them,
# the handshake and the status and shadow transfers that the functional mode leaves to the
# synchronizers, are timed for hold. With the trees balanced on their means, 82 of them still
# missed by up to 142 ps at SS (acknowledge into u_ring/u_acknowledge_sync/first_stage), from
# the spread of each tree. Repair them here, 20 ps inside, with the shift mode's clocking; in the
# functional mode the same paths stay bounded by one core period.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
create_clock -name shift_hold -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_hold]
set_clock_uncertainty -hold 8 [get_clocks shift_hold]
set_clock_groups -name shift_hold_alone -asynchronous -group [get_clocks shift_hold] -group [get_clocks {clk ring_clk}]
estimate_parasitics -placement
puts [format "shift mode hold before repair: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin 20 -verbose
puts [format "shift mode hold after repair: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
unset_clock_groups -asynchronous -name shift_hold_alone
delete_clock [get_clocks shift_hold]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold the clock muxes on clk and ring_clk, since scan shift is timed in its own mode
set_case_analysis 0 [get_ports test_mode]

# Hold every flop on its functional input and let the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [get_ports {ptcl0_ready ptcl1_ready ring_out_valid ring_out_data[*] scan_out[*]}]
set_load 10.0 [get_ports {cur_valid cur_data[*] cur_last}]

# Derates, with the seam buffers' typical-only view widened
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# The partition's timing views hold one delay a clock-to-output arc, written without derates and
# not split by edge: its earliest clock-to-output inside the partition is 0.8696 to 0.965 of the
# view's arc (272 outputs, three corners, 4 fF; check view-arcs), so early paths out of a partition
# take 0.86 of it.
# The flat netlist has no such cell, and keeps the global derate.
set partition_views [get_lib_cells -quiet */cdep_tile]
if {[llength $partition_views] > 0} {
    set_timing_derate -early 0.86 -cell_delay $partition_views
}

# Particle streams from the pusher
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 380 [get_ports {ptcl0_valid ptcl0_data[*] ptcl1_valid ptcl1_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ptcl0_valid ptcl0_data[*] ptcl1_valid ptcl1_data[*]}]
set_output_delay {*}$core -max 380 [get_ports {ptcl0_ready ptcl1_ready}]
set_output_delay {*}$core -min 0 [get_ports {ptcl0_ready ptcl1_ready}]

# Current stream to the field interface
set_input_delay {*}$core -max 470 [get_ports cur_ready]
set_input_delay {*}$core -min 0 [get_ports cur_ready]
set_output_delay {*}$core -max 470 [get_ports {cur_valid cur_data[*] cur_last}]
set_output_delay {*}$core -min 0 [get_ports {cur_valid cur_data[*] cur_last}]

# Scan ports, idle in this mode, on the particle budget so that every endpoint stays timed.
# Chains 0 to 38 hold core flops; chain 39 holds the ring's, so its ports count from ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 380 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 380 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# The ring's scan chain
set_input_delay {*}$ring -max 380 [get_ports {scan_in[39]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$ring -max 380 [get_ports {scan_out[39]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[39]}]

# Bound core-to-ring crossings to one core period
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop their hold check, since a synchronizer samples them
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound ring-to-core crossings to one core period
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop their hold check, since a synchronizer samples them
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the asynchronous resets to one core period into their synchronizers
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Drop their hold check, since a synchronizer samples them
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

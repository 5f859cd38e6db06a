# Top, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock, which both clock muxes select in test mode
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select scan_clk in both clock muxes and hold the synchronized resets inactive
set_case_analysis 1 [get_ports test_mode]

# Shift through the scan inputs with every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, 4 ns each side
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, driven and strobed by the tester on the shift clock
set inputs [get_ports {ptcl0_valid ptcl0_data[*] ptcl1_valid ptcl1_data[*] cur_ready ring_in_valid ring_in_data[*]}]
set outputs [get_ports {ptcl0_ready ptcl1_ready cur_valid cur_data[*] cur_last ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Bound the asynchronous resets to one core period into their synchronizers
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Drop their hold check, since a synchronizer samples them
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

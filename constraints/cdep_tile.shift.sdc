# Partition, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock on the partition's clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Put the partition in test mode, as the top does while shifting
set_case_analysis 1 [get_ports test_mode]

# Shift through the scan inputs with every clock gate open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates, with the register files' typical-only view widened
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan chains, 4 ns each side
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, driven and strobed by the tester on the shift clock
set inputs [get_ports {rst_n ptcl_valid ptcl_data[*] cfg_charge[*] ctl_clear drn_req drn_line[*] bist_start}]
set outputs [get_ports {ptcl_credit ctl_done ctl_retire ctl_drop ctl_overflow drn_valid drn_data[*] bist_done bist_fail}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

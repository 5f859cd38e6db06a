# Partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode low, as the top does outside scan shift
set_case_analysis 0 [get_ports test_mode]

# Hold every flop on its functional input and let the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# Partition ports: the top registers both sides beside the pins, so 60% of the period lies outside
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n ptcl_valid ptcl_data[*] cfg_charge[*] ctl_clear drn_req drn_line[*] bist_start}]
set outputs [get_ports {ptcl_credit ctl_done ctl_retire ctl_drop ctl_overflow drn_valid drn_data[*] bist_done bist_fail}]
set_input_delay {*}$outside -max 566 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 566 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports, idle in this mode, with the same budget so that every endpoint stays timed
set_input_delay {*}$outside -max 566 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 566 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

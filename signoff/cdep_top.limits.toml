# Deposition block top level: limits from the specification
kind = "block"
kit = "asap7"

# planned 15,000 cells of the top's own; ceiling at twice that
cells = 30000

[timing]
max_delay_ns = 0.943

# core clock, 1.06 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# register ring clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# any other clock is held to the core clock
[[timing.clock]]
name = "*"
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# particle streams from the adjacent pusher
[[timing.port]]
name = "ptcl*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# current stream to the field interface, long route to its registers
[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan chains from the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# 3% at 1.25 times the peak workload's power is 2.4% at that power; 1.4 of it is this level's
[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"

# peak-workload estimate for each seam buffer
[power]
macro_mw.fakeram_256x64 = 2.5

# sustained deposition: two particles per cycle, in particles per 1000 cycles
[[goal]]
figure = "bench_particles_per_kcycle"
min = 1990

# outline: four partitions, an 8 um channel between the columns and the spine, 427.95 x 259.74 um (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 111156

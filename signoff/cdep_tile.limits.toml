# Deposition partition (one simulation tile): limits from the specification
kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling at twice that
cells = 52000

# core clock, 1.06 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# scan shift clock on the partition's clock port, 100 MHz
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

# 3% at 1.25 times the peak workload's power is 2.4% at that power; 1.0 of it is this level's
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# peak-workload estimate: every bank read and written each cycle
[power]
macro_mw.fakeregfile_128x64 = 1.8

# outline at 52% utilization on the final placement: 209.952 x 104.760 um, 2:1 (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 21995

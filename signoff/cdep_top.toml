include = ["signoff/cdep_top.limits.toml", "signoff/cdep_top.power.toml"]
design = "design.json"

[files]
synth = "build/cdep_top/results/asap7/cdep_top/base/1_2_yosys.v"
odb = "build/cdep_top/results/asap7/cdep_top/base/6_final.odb"
gds = "build/cdep_top/results/asap7/cdep_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdep_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdep_top.shift.sdc"]

# Scan ports in the functional mode, where the tester holds them, timed like the particle ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Functional ports in the shift mode, on the shift clock like the scan ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "cdep_tile"
lef = "build/cdep_tile/views/cdep_tile.lef"
gds = "build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds"
lib = { slow = "build/cdep_tile/views/cdep_tile_slow.lib", fast = "build/cdep_tile/views/cdep_tile_fast.lib", typical = "build/cdep_tile/views/cdep_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The bumps' feed points, written by the flow with the top's power grid
[[rebuilt]]
committed = "signoff/cdep_top.power.toml"
built = "build/cdep_top/results/asap7/cdep_top/base/power_sources.toml"

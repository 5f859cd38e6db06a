include = "signoff/cdep_tile.limits.toml"
design = "designs/cdep_tile.json"

[files]
synth = "build/cdep_tile/results/asap7/cdep_tile/base/1_2_yosys.v"
odb = "build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb"
gds = "build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdep_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdep_tile.shift.sdc"]

# Partition ports: registered at the pins, 60% of the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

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

# Seam buffer model for the top's bench, in which the partition is tested
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock mux or reset bypass of its own, since the top selects the shift clock and holds the resets off in test mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

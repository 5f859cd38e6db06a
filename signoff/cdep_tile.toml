include = "signoff/cdep_tile.limits.toml"
design = "designs/cdep_tile.json"

[files]
synth = "build/cdep_tile/results/asap7/cdep_tile/base/1_synth.v"
odb = "build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb"
gds = "build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdep_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdep_tile.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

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

[[allow]]
what = "unread_input"
names = ["ptcl0_data[104]", "ptcl0_data[105]", "ptcl0_data[106]", "ptcl0_data[107]", "ptcl0_data[108]", "ptcl0_data[109]", "ptcl0_data[110]", "ptcl0_data[111]", "ptcl0_data[112]", "ptcl0_data[113]", "ptcl0_data[114]", "ptcl0_data[115]", "ptcl0_data[116]", "ptcl0_data[117]", "ptcl0_data[118]", "ptcl0_data[119]", "ptcl0_data[120]", "ptcl0_data[121]", "ptcl0_data[122]", "ptcl0_data[123]", "ptcl0_data[124]", "ptcl0_data[125]", "ptcl0_data[126]", "ptcl0_data[127]", "ptcl1_data[104]", "ptcl1_data[105]", "ptcl1_data[106]", "ptcl1_data[107]", "ptcl1_data[108]", "ptcl1_data[109]", "ptcl1_data[110]", "ptcl1_data[111]", "ptcl1_data[112]", "ptcl1_data[113]", "ptcl1_data[114]", "ptcl1_data[115]", "ptcl1_data[116]", "ptcl1_data[117]", "ptcl1_data[118]", "ptcl1_data[119]", "ptcl1_data[120]", "ptcl1_data[121]", "ptcl1_data[122]", "ptcl1_data[123]", "ptcl1_data[124]", "ptcl1_data[125]", "ptcl1_data[126]", "ptcl1_data[127]"]
reason = "bits 127:104 of a particle record are ignored (interface, section Top-level ports)"

# The ring and core domains meet in one four-phase handshake (specification, section Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "busy", "u_ring.request"]
reason = "the handshake's request into clk, and its acknowledge and busy into ring_clk, each through a two-flop cdep_sync"

[[crossing]]
scheme = "qualified"
from = ["status_dropped", "status_aborted", "status_overflow", "status_seam_overflow", "status_clear_needed", "status_bist_result"]
reason = "the core's status word, held stable while the acknowledge is up, which a core reset leaves up until the request falls; the ring latches it when the synchronized acknowledge meets its request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command", "u_ring.shadow_charge", "u_ring.shadow_tile_map"]
reason = "the ring's command code and shadow registers, held stable while the request is up; the core takes the command on the synchronized request and copies the shadows when an apply starts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.first_stage"]
modes = ["func"]
reason = "the core reset, asynchronous at the port, released through the two flops of cdep_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst.first_stage"]
modes = ["func"]
reason = "the ring reset, asynchronous at the port, released through the two flops of cdep_reset_sync"

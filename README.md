# Zigzag current deposition block

This is a particle-in-cell current deposition block for ASAP7 at 1.06 GHz.
It takes particle moves on two 128-bit valid/ready streams, splits each move
by the zigzag scheme into at most two straight segments, and accumulates the
segments' linear-weighted flux as 32-bit currents in 52 SRAM macros. A drain
sends the grid to the field solver on one 256-bit stream, and a daisy-chained
register ring carries the species charges, the tile map and the commands.

The block has two levels. The partition `cdep_tile` owns one tile of
16 x 8 x 8 nodes in twelve 128x64 register files and is hardened once and
placed four times. The top `cdep_top` routes particles to the partitions,
sums the seam nodes that neighbouring tiles share through four 256x64
buffers, drains the grid and holds the ring and the clock-domain crossings.

![Routed top level by unit: the four partitions with their twelve banks each, the spine's router, drain and ring, and the four seam buffers at the spine's east end (run signoff-4, commit f008450; make picture-top)](runs/cdep_top_layout.png)

## Status

Release 1.0 (doc/release.rst) is commit f008450, built by run signoff-4
(`make signoff` in a clean clone, restarted twice after changes to the
top's ECO step; runs/signoff-4.rst). The figures below come from that run
and its `signoff run --release` at both levels.

- Partition `cdep_tile`: routed to GDS, **SIGNOFF PASS** (28 checks, and
  29 with `--release`).
- Top `cdep_top`: routed to GDS with the four partitions, **not signed
  off** (SIGNOFF FAIL). Open: hold in shift mode (-1.07 ps at SS on one
  endpoint, -3.48 ps at TT on four, core into ring), port-register skew
  (64.6 ps at SS against 47.15, the router's stream counters early), and
  IR drop (2.81% VDD / 2.88% VSS in sign-off's model, which draws each
  partition's current at one node; above 1.4% in the own check top-ir as
  well). The routed repair that would take the hold misses is off at both
  levels, since its rerouting stops with DRT-1231 (runs/top-eco-1.rst).
  Each miss stands in signoff/pending with its cause.
- RTL frozen at the commit recorded in doc/design_review.rst, section RTL
  freeze.
- Own checks of run signoff-4: scan shift at both levels, four-state, bank
  assertion, SLVT share, utilization and channels, and mbist-netlist PASS;
  flat timing FAIL (func setup -67 ps at SS into a partition chain input,
  shift hold -1 ps); top-ir FAIL (5.97% / 4.16%).

Sign-off is the installed command `signoff`; only SIGNOFF PASS at every
level signs the design off. The project's own checks are in scripts/ and
run by `make` targets of checks.mk.

| Target (Requirements, section 4) | Partition | Top |
|---|---|---|
| Setup at SS, 0.943 ns, 5% OCV, 30 ps | func +11.7 ps SS, +183.1 TT, +228.3 FF; shift +5.72 ns | func +3.0 ps SS, +118.5 TT, +163.0 FF; shift +0.886 ns |
| Hold, 8 ps, also at FF | func +18.5 ps SS, +12.8 TT, +6.7 FF | func +28.4 ps SS, +15.0 TT, +3.8 FF; shift -1.07 ps SS, -3.48 ps TT, +2.2 ps FF (open) |
| Flat timing across the hierarchy | -- | func setup -67 ps SS; shift hold -1 ps SS; FF passes (open) |
| SLVT at most 28% of cells | 23.6% (`make slvt-share`) | 13.8%; 22.8% over the block |
| Partition 2:1 at 52% utilization | 207.792 x 103.680 um (21,544 um2), 52.2% | die 423.63 x 251.91 um (106,717 um2), 86.1% with the partitions |
| Cells | 48,933 at synthesis, 52,882 placed | 15,045 at synthesis, 19,123 placed, 194,029 with the partitions |
| Top plain channels at most 12 um, spine | -- | 8.04 um channel, spine 44.55 um (`make utilization`) |
| Signals to M6 (partition), M7 (top) | routed, 0 violations | routed, 0 violations |
| DRC, LVS | 0 (34,668 stock markers not judged), pass | 0 (238,772 stock markers not judged), pass |
| Port-register skew, 5% of the period | 15.1 ps | 64.6 ps SS, 49.5 ps TT, 39.0 ps FF against 47.15 (open) |
| Static IR, 3% at 1.25 x peak (1.0% partition, 1.4% top) | 0.681% (estimate) | 2.81% VDD / 2.88% VSS in sign-off's model; 5.97% / 4.16% own check (estimate, open) |
| Power at the workload | 116.2 mW (estimate) | 482.8 mW with the partitions (estimate) |
| Bank write at most 4 cycles after its read | 3 cycles, assertion never fires | same |
| Sustained rate | -- | 2,000 particles per 1,000 cycles |
| Memory BIST on the final netlist | -- | clean run and injected faults reported (`make mbist-netlist`) |

Figures that rest on the typical-only SRAM views, and all power and IR
figures, are estimates. Power and drop are also conservative, since the
register-file model's own power (about 5.9 mW a macro) is counted on top
of the specification's 1.8 mW. Run signoff-4 took about 5 hours at 8
threads, about 4 without its two stopped ECO attempts, and did not go
through at one commit (runs/signoff-4.rst).

## Using the repository

You need the ASAP7 flow's tools on the PATH (OpenROAD, ORFS in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout)
and the installed sign-off command `signoff`. Make `build/` a link to a
scratch folder before you start.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: the model test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with its flow and floorplan checks, and `signoff run --early` at both levels (the top against views of the placed partition) |
| `make bench` | every run of the top-level testbench |
| `make unit-tests` | unit tests of the bank loop, the front end, the partition, the BIST and the top |
| `make place-tile`, `make final-tile`, `make views-tile` | the partition through placement, to GDS, and its views for the top (a timing view a corner, each in a session of its own) |
| `make place-top`, `make cts-top`, `make final-top` | the top through placement, its clock tree, and to GDS |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` at both levels (the partition's beside the top's build), every own check and the top's layout picture; about 3.5 hours, outside CI |
| `make handoff` | GDS, LEF, Liberty a corner, netlists, SPEF a corner and SDC a mode for each level, with a checksummed manifest (doc/integration.rst) |
| `make ir-maps`, `make picture-top` | the drop maps and the layout picture in runs/ |
| `make checks` (or `make scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing`, `slvt-share`, `utilization`, `bank-assert`) | the project's own checks |

Each flow stage reruns when the content of its inputs changes (flow/hash.sh:
files by content, configuration files by section). Databases, netlists and
reports stay under `build/`, which is never committed. The routed databases of run signoff-4 were built by `make signoff` in a clean
clone of this repository (runs/signoff-4.rst).

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the specification: function, formats, commands, resets, clocks, floorplan |
| doc/interface.rst | ports, registers, and the outcome where requests meet |
| doc/integration.rst | west-edge port order, partition pins, resets and scan |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/release.rst | release 1.0: its commit, run, verdicts and open items |
| tb/README.rst | the testbench runs |
| scripts/README.rst | the project's own checks, their limits and the bad inputs they failed on |
| runs/ | the table of runs (runs.csv) and a record of each run that decided something |

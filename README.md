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

![Routed top level by unit: the four partitions with their twelve banks each, the spine's router, drain and ring, and the four seam buffers at the spine's east end (run signoff-1, commit ec42bed; make picture-top)](runs/cdep_top_layout.png)

## Status

The design is **not signed off**. The figures below come from run signoff-2
(`make signoff` in a clean clone, partition at c2aadcb, top's stages at
be1336d; runs/signoff-2.rst) unless another run is named; runs/signoff.csv
holds the figures that `signoff run --record` wrote.

- Partition `cdep_tile`: routed to GDS, every sign-off check passes. The
  run's only failure is its own stale pending row for slew, removed after it
  (the slew misses were closed by splitting nets of more than 32 loads,
  runs/tile-slew-1.rst).
- Top `cdep_top`: routed to GDS with the four partitions, SIGNOFF FAIL.
  Open: hold in shift mode (-81 ps at SS, 69 endpoints, port paths into the
  ring's chain), port-register skew (49.7 ps against 47.15 on 2 of 689),
  IR drop (2.81% / 2.88% in sign-off's model, which draws each partition's
  current at one node; 5.96% / 4.15% in the own check top-ir, against 1.4%),
  gate simulation (the accumulator's assertion from random starts 2 and 3)
  and levels. Each stands in signoff/pending with its cause.
- RTL frozen at 765628c (doc/design_review.rst, section RTL freeze).
- Own checks (signoff-2): scan shift at both levels, four-state, bank
  assertion, SLVT share, utilization and channels, and mbist-netlist PASS;
  flat timing FAIL (func setup -32 ps at SS, shift hold -68 ps); top-ir FAIL
  (run signoff-1).

Sign-off is the installed command `signoff`; only SIGNOFF PASS at every
level signs the design off. The project's own checks are in scripts/ and
run by `make` targets of checks.mk.

| Target (Requirements, section 4) | Partition | Top |
|---|---|---|
| Setup at SS, 0.943 ns, 5% OCV, 30 ps | func +17.9 ps SS, +191.3 TT, +230.0 FF; shift +5.73 ns | func +11.2 ps SS, +121.5 TT, +175.7 FF; shift +0.90 ns |
| Hold, 8 ps, also at FF | func +19.7 ps SS, +13.2 TT, +6.8 FF | func +30.5 ps SS, +16.5 TT, +7.9 FF; shift -81 ps SS, -43 ps FF (open) |
| Flat timing across the hierarchy | -- | func setup -32 ps SS; shift hold -68 ps (open) |
| SLVT at most 28% of cells | pass (`make slvt-share`) | pass |
| Partition 2:1 at 52% utilization | 207.792 x 103.680 um, 52.1% | die 423.63 x 251.91 um (106,717 um2), 86.1% with the partitions |
| Cells | 48,777 at synthesis, 52,469 placed | 15,045 at synthesis, 18,549 placed, 193,405 with the partitions |
| Top plain channels at most 12 um, spine | -- | 8.04 um channel, spine 44.55 um |
| Signals to M6 (partition), M7 (top) | routed, 0 violations | routed, 0 violations |
| DRC, LVS | 0 (34,930 stock markers not judged), pass | 0 (239,213 stock markers not judged), pass |
| Static IR, 3% at 1.25 x peak (1.0% partition, 1.4% top) | 0.68% (estimate) | 2.81% VDD / 2.88% VSS in sign-off's model; 5.96% / 4.15% own check (estimate, open) |
| Power at the workload | 116.1 mW (estimate) | 482.2 mW (estimate) |
| Bank write at most 4 cycles after its read | 3 cycles, assertion never fires | same |
| Sustained rate | -- | 2,000 particles per 1,000 cycles |
| Memory BIST on the final netlist | -- | clean run and injected faults reported (`make mbist-netlist`) |

Figures that rest on the typical-only SRAM views, and all power and IR
figures, are estimates. `make signoff` took about 3.5 hours of flow and
sign-off at 8 threads; neither run went through at one commit without a
restart (runs/signoff-2.rst).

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
reports stay under `build/`, which is never committed. The routed databases of run signoff-2 were built by `make signoff` in a clean
clone of this repository (runs/signoff-2.rst).

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the specification: function, formats, commands, resets, clocks, floorplan |
| doc/interface.rst | ports, registers, and the outcome where requests meet |
| doc/integration.rst | west-edge port order, partition pins, resets and scan |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| tb/README.rst | the testbench runs |
| scripts/README.rst | the project's own checks, their limits and the bad inputs they failed on |
| runs/ | the table of runs (runs.csv) and a record of each run that decided something |

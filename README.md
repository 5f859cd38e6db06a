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

![Routed top level by unit: the four partitions with their twelve banks each, the spine's router, drain and ring, and the four seam buffers at the spine's east end (run signoff-6, commit 21e4e85; make picture-top)](runs/cdep_top_layout.png)

## Status

The design is **not signed off**: the top's static IR drop is above its
share of the limit.

The figures below come from run signoff-6 (runs/signoff-6.rst): one
uninterrupted `make signoff` in a clean clone of commit 21e4e85 with an
empty build folder, 3 h 11 min.

- Partition `cdep_tile`: routed to GDS, **SIGNOFF PASS** (28 checks with
  `--record`; 29 with `--release` in run signoff-5, whose databases this
  run reproduced byte for byte).
- Top `cdep_top`: routed to GDS with the four partitions, **SIGNOFF OPEN**:
  29 checks pass, and IR drop is open. It reads 2.54% VDD / 2.85% VSS
  against 1.4% in sign-off's model, which draws each partition's current at
  one node ('tool:' row in signoff/pending, tried again in this run with
  the same result), and 3.13% / 3.68% in the own check top-ir, which
  spreads each partition's current over its pin joints. Three attempts on
  the grid and bumps are recorded in runs/top-ir-1.rst; what remains is a
  floorplan change (banks facing the spine) or a package change (a bump
  pitch finer than 50 um).
- Own checks (run signoff-6): scan shift at both levels, four-state, bank
  assertion, SLVT share, utilization and channels, flat timing (both modes,
  SS and FF) and mbist-netlist PASS; top-ir FAIL (estimate).
- The commits after 21e4e85 change no database: c01c090 shares the
  last copied flow procedures (on run top-fix-2's data, which signoff-6
  reproduced, the top's tree and routed databases and the partition's
  routed database are byte for byte the same), 31251f5 writes the stage
  rules of both levels once (make prints the same commands), and the rest
  are documents and records.
- Release 1.0 (doc/release.rst) is commit 7a4e91e, built by run signoff-5
  (runs/signoff-5.rst). Its top failed sign-off on IR drop, shift-mode
  hold (-1.07 ps SS, -3.48 ps TT) and port-register skew (64.6 ps SS), and
  flat timing failed (-67 ps); run signoff-6 closes those three.
- RTL frozen at the commit recorded in doc/design_review.rst, section RTL
  freeze; nothing in the RTL changed since.

Sign-off is the installed command `signoff`; only SIGNOFF PASS at every
level signs the design off. The project's own checks are in scripts/ and
run by `make` targets of checks.mk.

| Target (Requirements, section 4) | Partition (signoff-6) | Top (signoff-6) | Top in release 1.0 (signoff-5) |
|---|---|---|---|
| Setup at SS, 0.943 ns, 5% OCV, 30 ps | func +11.7 ps SS, +183.1 TT, +228.3 FF; shift +5.72 ns | func +5.5 ps SS, +118.0 TT, +173.8 FF; shift +0.886 ns | func +3.0 ps SS; shift +0.886 ns |
| Hold, 8 ps, also at FF | func +18.5 ps SS, +12.8 TT, +6.7 FF; shift the same | func +30.2 ps SS, +17.0 TT, +9.1 FF; shift +30.2 SS, +16.0 TT, +9.1 FF | func +3.8 ps FF; shift -1.07 ps SS, -3.48 TT (open) |
| Flat timing across the hierarchy (`make flat-timing`) | -- | PASS: func setup +5 ps SS, hold +7 ps FF; shift passes | func setup -67 ps SS, shift hold -1 ps SS (open) |
| SLVT at most 28% of cells (`make slvt-share`) | 23.6% | 12.9%; 22.6% over the block | 13.8%; 22.8% over the block |
| Partition 2:1 at 52% utilization | 207.792 x 103.680 um (21,544 um2), 52.2% | die 423.63 x 251.91 um (106,717 um2), 86.3% with the partitions | 86.1% |
| Cells | 48,933 at synthesis, 52,882 placed | 15,045 at synthesis, 20,486 placed | 19,123 placed |
| Top plain channels at most 12 um, spine (`make utilization`) | -- | 8.04 um channel, spine 44.55 um | the same |
| Signals to M6 (partition), M7 (top) | routed, 0 violations | routed, 0 violations | routed, 0 violations |
| DRC, LVS | 0 (34,668 stock markers not judged), pass | 0 (240,376 stock markers not judged), pass | 0 (238,772), pass |
| Port-register skew, 5% of the period (47.15 ps) | 15.1 ps | clk 25.5 ps SS, 18.3 TT, 15.6 FF | 64.6 ps SS, 49.5 TT (open) |
| Static IR, 3% at 1.25 x peak (1.0% partition, 1.4% top) | 0.681% (estimate) | 2.54% VDD / 2.85% VSS in sign-off's model; 3.13% / 3.68% own check (estimate, open) | 2.81% / 2.88%; 5.97% / 4.16% own check (open) |
| Power at the workload | 116.2 mW (estimate) | 483.0 mW with the partitions (estimate) | 482.8 mW |
| Bank write at most 4 cycles after its read | 3 cycles, assertion never fires | same | same |
| Sustained rate | -- | 2,000 particles per 1,000 cycles | same |
| Memory BIST on the final netlist (`make mbist-netlist`) | -- | clean run 0x8000, injected faults 0x8018 reported | the same |

Figures that rest on the typical-only SRAM views, and all power and IR
figures, are estimates. Power and drop are also conservative, since the
register-file model's own power (about 5.9 mW a macro) is counted on top
of the specification's 1.8 mW.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` at both levels (the partition's beside the top's build), every own check and the top's layout picture; 3 h 11 min in run signoff-6, outside CI |
| `make handoff` | GDS, LEF, Liberty a corner, netlists, SPEF a corner and SDC a mode for each level, with a checksummed manifest (doc/integration.rst) |
| `make ir-maps`, `make picture-top` | the drop maps and the layout picture in runs/ |
| `make checks` (or `make scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing`, `slvt-share`, `utilization`, `bank-assert`) | the project's own checks |

Each flow stage reruns when the content of its inputs changes (flow/hash.sh:
files by content, configuration files by section). Databases, netlists and
reports stay under `build/`, which is never committed. The figures above
were built by `make signoff` in a clean clone of this repository (run
signoff-6, runs/signoff-6.rst), and `make handoff RUN=signoff-6` collected
the hand-off views from it (manifest runs/handoff-signoff-6.csv); release
1.0's are from run signoff-5 (runs/handoff-signoff-5.csv).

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

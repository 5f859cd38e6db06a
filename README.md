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

![Routed top level, run top-final-1 (commit 8fed614): the four partitions around the spine under the M8 and M9 grid, with the seam buffers at the spine's east end](runs/cdep_top.png)

## Status

The design is **not signed off**. Figures below name their run; runs/ holds
the records, runs/signoff.csv the figures that `signoff run --record` wrote.

- Partition `cdep_tile`: routed to GDS and judged by a whole sign-off run,
  SIGNOFF FAIL on one check, electrical, whose 8 (TT) and 38 (FF) slew
  pins over 0.32 ns are listed in signoff/pending, so that the same run with
  that row reads OPEN (runs tile-signoff-3 and its electrical rerun, database
  of commit 580bf61, runs/tile-final-2.rst). The other 26 checks pass: slack
  at every corner and mode, clocks, IR drop, DRC, LVS, routing, equivalence,
  gate simulation, bench, coverage and mutants.
- Top `cdep_top`: routed to GDS with the four partitions (run top-final-1,
  runs/top-final-1.rst) and judged by a whole sign-off run, SIGNOFF FAIL
  (run top-signoff-1): slack (setup -1.0 ps and hold -4.5 ps at SS in func,
  each at one endpoint; hold in shift on paths between the ring and core
  trees), electrical (the test_mode net unbuffered), clocks (5 clock pins at
  107 ps of slew), IR drop (9.0% against 1.4%), gate simulation (an
  assertion that fires before reset) and levels; structure and crossings
  failed there for want of configuration entries and pass with them (run
  top-structure-1). Each miss stands in signoff/pending.
- RTL frozen at commit 6fe0a46 (doc/design_review.rst, section RTL freeze).
- Own checks on the final databases and the frozen RTL: scan shift PASS at both levels,
  four-state PASS, bank assertion PASS, SLVT share PASS (23.1% partition,
  13.7% top, 22.3% block), utilization PASS (51.3%, channels 8.04 um),
  flat timing FAIL (func setup -67 ps at SS on a scan input, shift hold
  -409 ps on the cross-tree paths).

Sign-off is the installed command `signoff`; only SIGNOFF PASS at every
level signs the design off. The project's own checks (scan shift, four-state
reset, flat timing, SLVT share, utilization and channels, bank write
latency) are in scripts/ and run by `make` targets of checks.mk. Every miss
stands in signoff/pending with its figure and cause.

| Target (Requirements, section 4) | Partition | Top | Run, commit |
|---|---|---|---|
| Setup at SS, 0.943 ns, 5% OCV, 30 ps uncertainty | func WNS +6.0 ps SS, +184.7 TT, +223.9 FF; shift +5.72 ns | func WNS -1.0 ps SS (one endpoint), +106.4 TT, +162.3 FF; shift +0.90 ns | tile-signoff-3 (580bf61), top-signoff-1 (8fed614) |
| Hold, 8 ps uncertainty | +10.6 ps SS, +7.0 TT, +3.5 FF | func -4.5 ps SS (one scan input), +2.0 TT, +5.5 FF; shift -409 ps SS | tile-signoff-3, top-signoff-1 |
| Flat timing across the hierarchy | -- | func setup -67 ps SS, hold +4 ps FF; shift hold -409 ps | `make flat-timing` on tile-final-2 and top-final-1 |
| SLVT at most 28% of cells | 23.1% | 13.7% (block 22.3%) | `make slvt-share` |
| Partition 2:1 at 52% utilization | 209.952 x 104.760 um, 51.3% | die 427.95 x 259.74 um, 84.3% with the partitions | tile-signoff-3, top-signoff-1, `make utilization` |
| Cells | 48,933 at synthesis, 54,079 placed | 15,045 at synthesis, 18,989 placed (235,305 with the four partitions) | tile-signoff-3, top-signoff-1, `make slvt-share` |
| Top plain channels at most 12 um | -- | 8.04 um | `make utilization` |
| Signals to M6 (partition), M7 (top) | routed, 0 violations | routed, 0 violations | tile-signoff-3, top-signoff-1 |
| DRC, LVS | 0 (34,907 stock markers not judged), LVS pass | 0 (188,323 stock markers not judged; 224 of 1,118 windows), LVS pass | tile-signoff-3, top-signoff-1 |
| Static IR drop, 3% at 1.25 x peak (1.0% partition, 1.4% top) | 0.731% VDD, 0.759% VSS (estimate) | 9.0% VDD, 6.7% VSS (estimate) | tile-signoff-3, top-signoff-1 |
| Power at the workload | 116.4 mW (estimate) | 483.2 mW, 478.4 mW of it in the partitions and seam buffers (estimate) | tile-signoff-3, top-signoff-1 |
| Bank write at most 4 cycles after its read | 3 cycles; RTL assertion never fires | same | bench, `make bank-assert` |
| Sustained rate at least 1,990 particles per 1,000 cycles | -- | 2,000 | bench check of both sign-off runs |

Figures that rest on the register files' and seam buffers' typical-only
timing views are estimates, and so are the power and IR figures, since the
macro models carry no power. The partition holds 48,933 cells at synthesis,
1.9 times the planned 26,000 (runs/tile-synth-1.rst), so both outlines are
larger than first planned: 209.952 x 104.760 um (21,995 um2) for the
partition and 427.95 x 259.74 um (111,156 um2) for the top at 52%
utilization (specification, section Floorplan and power).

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` at both levels, every own check and the top's layout picture; hours, outside CI. Not yet run end to end from a clean checkout: the figures here come from its steps run one by one |
| `make checks` (or `make scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing`, `slvt-share`, `utilization`, `bank-assert`) | the project's own checks |

Each flow stage reruns when the content of its inputs changes (flow/hash.sh:
files by content, configuration files by section). Databases, netlists and
reports stay under `build/`, which is never committed. The routed
databases of both levels were built in a second work tree of this
repository, with `build/` linked to the same folder, at the commits named in
runs/; their stage stamps match the inputs of the commit that records them,
so `make final-top` there finds nothing to redo.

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

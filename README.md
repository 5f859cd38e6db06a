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

![Placed top level, run top-place-1: the four partitions around the spine, with the seam buffers at its east end](runs/cdep_top_placed.png)

## Status

The design is **not signed off**. The partition is routed to GDS and has
had a sign-off run without its function group (run tile-signoff-1); its
misses are listed in signoff/pending. The top has its clock tree, against
the routed partition's views, and is not routed. The RTL is not frozen.

Sign-off is the installed command `signoff`; only SIGNOFF PASS at every
level signs the design off. The project's own checks (scan shift, four-state
reset, flat timing, SLVT share, utilization and channels, bank write
latency) are in scripts/ and run by `make` targets of checks.mk.

| Target (Requirements, section 4) | Partition | Top | Run, commit |
|---|---|---|---|
| Setup at SS, 0.943 ns, 5% OCV, 30 ps uncertainty | WNS +0.026 ns, TNS 0 (routed, extracted) | WNS -0.168 ns, TNS -0.176 ns (clock tree, placement parasitics) | tile-final-1 (f38812f), top-cts-1 (9137a19) |
| Hold at FF, 8 ps uncertainty | +0.005 ns; one scan input at -0.0057 ns at SS | +0.009 ns (clock tree) | tile-signoff-1, top-cts-1 |
| SLVT at most 28% of cells | 22.7% | 13.2% | tile-final-1, top-cts-1 |
| Partition 2:1 at 52% utilization | 213.84 x 106.92 um, 49.0% | -- | tile-final-1 |
| Top plain channels at most 12 um | -- | 8.04 um | top-place-1 |
| Signals to M6 (partition), M7 (top) | routed, M6 | not routed | tile-final-1 |
| Static IR drop, 3% at 1.25 x peak (1.0% partition, 1.4% top) | 1.69% VDD, 1.87% VSS (estimate) | not measured | tile-signoff-1 |
| Bank write at most 4 cycles after its read | 3 cycles; RTL assertion never fires | same | bench, `make bank-assert` |
| Sustained rate at least 1,990 particles per 1,000 cycles | -- | 2,000 | bench run `+test=workload`, signoff bench check at 7e863d3 |

Figures that rest on the register files' and seam buffers' typical-only
timing views are estimates, and so are the power and IR figures, since the
macro models carry no power. The partition holds 48,514 cells at first
synthesis, 1.9 times the planned 26,000 (runs/tile-synth-1.rst), so both
outlines are larger than first planned.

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
| `make place-tile`, `make final-tile`, `make views-tile` | the partition through placement, to GDS, and its views for the top |
| `make place-top`, `make cts-top` | the top through placement and its clock tree |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make slvt-share`, `make utilization`, `make bank-assert` | the project's own checks |

Each flow stage reruns when the content of its inputs changes. Databases,
netlists and reports stay under `build/`, which is never committed. The
routed partition of run tile-final-1 was finished with the flow's own stage
targets after two commits had changed hashed settings that do not touch the
netlist, so `make final-tile` on a clean checkout reruns it from synthesis
(about 2.5 hours).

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

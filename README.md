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

![Routed top level by unit: the four partitions with their twelve banks each, the spine's router, drain and ring, and the four seam buffers at the spine's east end (run signoff-12, commit 57a8208; make picture-top)](runs/cdep_top_layout.png)

## Status

Both levels reach **SIGNOFF PASS** in one `make signoff` at commit
57a8208 (RTL as of 1c360ee), run signoff-12 (runs/signoff-12.rst), with
`signoff run --record`. Every own check passes except the top's static IR
drop (top-ir), so the design is **not signed off** as the statement of
work asks.

- Partition `cdep_tile`: **SIGNOFF PASS** (28 checks). Its inputs did not
  change, so its stages, views and figures are those of signoff-10 and
  signoff-11.
- Top `cdep_top`: **SIGNOFF PASS** (30 checks). It was laid out again from
  synthesis for one change to its constraints. Early paths out of a
  partition now take 0.86 of the partition view's clock-to-output arc.
  The views hold one delay an arc, without derates and not split by edge,
  while the partition's own earliest arrival is 0.8696 to 0.965 of that
  arc. In run signoff-11 the top's sign-off read +8.1 ps of hold at FF on
  the drain's line registers fed by `u_tile3`, where flat timing read
  -5.9 ps. The
  drain's clock gate also opens while `control_rst_n` is low, so that
  `cur_valid` falls at the fourth `clk` edge after `rst_n` falls from any
  start state (doc/design_review.rst, RTL freeze). Every ECO step runs in
  `make` (flow/eco.tcl with each level's hook), and no script or patch of
  an earlier ECO stands outside the flow.
- Own checks PASS: stage stamps, scan shift at both levels, four-state,
  flat timing, view-arcs (new), bank assertion, SLVT share, utilization
  and channels, and mbist-netlist.
  - Flat timing reads +6 ps of hold at FF, and +15 ps on the paths out of
    the partitions.
  - view-arcs fails if the partition's earliest clock-to-output falls
    below the top's early derate times its view's arc.
- **top-ir FAIL** at 2.29% VDD / 2.50% VSS against 1.4% (estimate), open
  in signoff/pending.
  - Four attempts on the grid, the bumps and the partition's M7 are
    recorded in runs/top-ir-1.rst and runs/top-ir-2.rst.
  - M8 and M9 are at the densest grid that the kit's DRC deck allows. A
    bank row facing the spine reaches about 1.7% in a what-if, so the own
    check needs a bump pitch finer than the required 50 um.
  - With the partition's 0.40%, the two levels add to 2.9%. That is over
    the 2.4% that the 3% limit at 1.25 times the peak power leaves at the
    workload.
- The core reset from set start states is tested by tests/top_reset (`make
  unit-tests`, not in CI): 512 written start states and 40 random
  power-up states. It fails on the RTL before 1c360ee. The top-level
  testbench cannot set a start state, since it reaches the block through
  its ports only.
- Weaknesses found by reading or by tests, not mended:
  - The partition's views are also optimistic on the late side. Their arc
    times the top's late derate (1.05) lies below the partition's latest
    arrival on some outputs, by up to 1.147 / 1.05 at `scan_out[1]`, and
    1.098 / 1.05 on `drn_data`. Only flat timing judges setup across the
    boundary; a late derate that covered every arc would be up to 45 ps
    pessimistic on the drain's paths.
  - The views take each input's setup and hold at an ideal input slew.
    The top's own views in the hand-off were not measured against the
    top (doc/integration.rst).
  - About 1,000 of the top's hold buffers follow the particle data inputs,
    whose minimum input delay of 0 is taken at the port registers' mean
    clock arrival (runs/top-fix-4.rst).
  - The global route stage's timing repair can undo the resize step's
    fanout splits. The ECO's routed repair mends the one net that this
    left, in signoff-11 and signoff-12. A trial that keeps the splits is
    in runs/signoff-11.rst.
  - The partition queue's overflow assertion (rtl/tile/cdep_ptcl_queue.v)
    is armed before reset, so it fires in RTL simulation from some random
    start states (6 of 40 in tests/top_reset, which turns assertions off
    until the first reset has acted).
  - The testbench's reset and ring-pair checks leave the cases listed in
    tb/README.rst open.
  - scripts/stage_times.sh counts hand-off and analysis logs as stages.
- Three mutants of the top's draw survive. They change no port in any
  bench run (runs/top-mutants-1.rst, tb/README.rst).
- Release 1.1 (doc/release.rst) is the design of commit 39160b9, built by
  run signoff-9. It carries the faults that 619e6ad, 169ccdd and 1c360ee
  mend. No release has been made of runs signoff-10 to signoff-12. Release 1.0 was commit 7a4e91e (run
  signoff-5).
- RTL frozen at 1c360ee (doc/design_review.rst, section RTL freeze).

Sign-off is the installed command `signoff`; only SIGNOFF PASS at every
level signs the design off. The project's own checks are in scripts/ and
run by `make` targets of checks.mk.

| Target (Requirements, section 4) | Partition (signoff-12) | Top (signoff-12) |
|---|---|---|
| Sign-off verdict | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (30 checks) |
| Setup at SS, 0.943 ns, 5% OCV, 30 ps | func +11.6 ps SS, +184.0 TT, +227.4 FF; shift +5.72 ns | func +5.2 ps SS, +134.2 TT, +184.7 FF; shift +0.894 ns |
| Hold, 8 ps, also at FF | func +19.4 ps SS, +13.4 TT, +7.4 FF; shift the same | func +36.1 ps SS, +21.3 TT, +6.2 FF; shift +34.6 SS, +19.2 TT, +6.2 FF |
| Flat timing across the hierarchy (`make flat-timing`) | -- | func setup +5 ps SS, hold +6 ps FF (+15 ps out of the partitions); shift setup +0.894 ns SS, hold +8 ps FF |
| SLVT at most 28% of cells (`make slvt-share`) | 23.6% | 14.2%; 22.7% over the block |
| Partition 2:1 at 52% utilization | 207.792 x 103.680 um (21,544 um2), 52.2% | die 423.63 x 251.91 um (106,717 um2), 86.4% with the partitions |
| Cells | 48,933 at synthesis, 52,882 placed | 15,201 at synthesis, 21,691 placed, 194,176 with the partitions |
| Top plain channels at most 12 um, spine (`make utilization`) | -- | 8.04 um channel, spine 44.55 um |
| Signals to M6 (partition), M7 (top) | routed, 0 violations | routed, 0 violations |
| DRC, LVS | 0 (64,664 stock markers not judged), pass | 0 (754,329 stock markers not judged), pass |
| Port-register skew, 5% of the period (47.15 ps) | 15.1 ps | clk 18.0 ps SS, 15.3 TT, 14.0 FF; ring_clk 37.7 ps SS; clock slew 44.4 ps TT |
| Static IR, 3% at 1.25 x peak (1.0% partition, 1.4% top) | 0.399% (estimate) | 1.10% VDD / 1.18% VSS in sign-off's model; **2.29% / 2.50% own check** (estimate, open) |
| Power at the workload | 116.3 mW (estimate) | 483.1 mW with the partitions (estimate) |
| Bank write at most 4 cycles after its read | 3 cycles, assertion never fires | same |
| Sustained rate | -- | 2,000 particles per 1,000 cycles |
| Memory BIST on the final netlist (`make mbist-netlist`) | -- | clean run 0x8000, injected faults 0x8018 reported |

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
| `make unit-tests` | unit tests of the bank loop, the front end, the partition, the BIST and the top, and the top's core reset from 512 set start states and 40 random power-up states |
| `make place-tile`, `make final-tile`, `make views-tile` | the partition through placement, to GDS, and its views for the top (a timing view a corner, each in a session of its own) |
| `make place-top`, `make cts-top`, `make final-top` | the top through placement, its clock tree, and to GDS |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` at both levels (the partition's beside the top's build, the top's after both), every own check and the top's layout picture; 3 h 25 min from an empty `build/` in run signoff-9, outside CI |
| `make handoff` | GDS, LEF, Liberty a corner, netlists, SPEF a corner and SDC a mode for each level, with a checksummed manifest (doc/integration.rst) |
| `make ir-maps`, `make picture-top` | the drop maps and the layout picture in runs/ |
| `make grid-trial-top` | the drop of the placed top's grid with each partition drawn at its power, an estimate to judge a grid change before routing |
| `make checks` (or `make stamps`, `scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing`, `view-arcs`, `slvt-share`, `utilization`, `bank-assert`) | the project's own checks |

Each flow stage reruns when the content of its inputs changes (flow/hash.sh:
files by content, configuration files by section), and `make stamps` checks
that every script a stage runs is among them. Databases, netlists and
reports stay under `build/`, which is never committed. The figures above
come from run signoff-12 (runs/signoff-12.rst), one `make signoff` at
57a8208 in a clone that took the partition's stages from run signoff-11's
build folder (the same partition inputs, so no partition stage reran) and
built the top from synthesis: 2 h 48 min at 8 flow and 6 sign-off threads.
No clean clone has rebuilt both levels from an empty `build/` since run
signoff-9 (3 h 25 min). `make handoff` collected the hand-off views from
that run's build folder (manifest runs/handoff-signoff-12.csv). Release
1.1's were from run signoff-9 (runs/handoff-signoff-9.csv) and release
1.0's from run signoff-5 (runs/handoff-signoff-5.csv).

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the specification: function, formats, commands, resets, clocks, floorplan |
| doc/interface.rst | ports, registers, and the outcome where requests meet |
| doc/integration.rst | west-edge port order, partition pins, resets and scan |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/release.rst | releases 1.1 and 1.0: their commits, runs, verdicts and open items |
| tb/README.rst | the testbench runs |
| scripts/README.rst | the project's own checks, their limits and the bad inputs they failed on |
| runs/ | the table of runs (runs.csv) and a record of each run that decided something |

First sign-off run of the routed partition
==========================================

The routed partition of tile-final-1 was judged by ``signoff run`` with
every group but function (``--only timing,layout,decks,logic,size,gatesim``,
build/signoff/tile_full), since the bench, coverage and mutants had passed
on their own at both levels. Sixteen checks passed and six failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 7443 pins over; worst u_accum_x0/write_other[21]$_DFF_P_/SE 188.3 ns (at most 0.32)
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
   FAIL  slack        34 of 36 items passed
         fail hold/func/SS: -0.005652 ns (at least 0), scan_in[0] to u_pipe_x/lane_gen[1].stage3_partial[10]$_DFF_P_/SI
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 115.65 ps (at most 60), u_accum_z2/read_word[4]$_DFF_P_/CLK; 30 of 7379 pins over
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.6876 % (at most 1), 11.8 mV at u_bank_x2/u_ram (40.576, 89.184)
         fail drop/VSS: 1.8731 % (at most 1), 13.1 mV at u_bank_y1/u_ram (102.73, 88.8)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from ones: %Error: cdep_drain.v:464: Assertion failed in cdep_tb.dut.u_drain
   PASS  equiv, rtl, crossings, routing, lvs, drc, power, sdc, constrained, exceptions, corners, parasitics, placement, macros, grid, size

=============================  ============  ==================================
figure                         value         note
=============================  ============  ==================================
setup WNS, func, SS / TT / FF  +25.5 / +195.4 / +233.2 ps
hold WNS, func, SS / TT / FF   -5.7 / +3.7 / +5.2 ps  one scan input at SS
placed cells                   54,876        48,933 at synthesis
utilization                    49.3%         target 52%
die                            213.84 x 106.92 um
router violations, DRC         0, 0          20,170 stock markers not judged
static IR drop                 1.87%         limit 1.0%; estimate
power at the workload          116.2 mW      92.1 mW of it in the banks; estimate
clock latency, skew            278 ps, 66 ps at SS
=============================  ============  ==================================

The structure miss was the partition's ``test_mode`` input, which nothing
inside reads, since the top selects the shift clock and holds the resets
off. It is now listed under ``[[allow]]`` with that reason, and the check
passes (build/signoff/tile_gatesim).

The gate simulations failed from a start of all ones in the first cycle,
in an assertion of the top's drain unit, which the partition's bench
simulates as RTL: the drain's synchronized reset had not arrived, so
``disable iff`` did not hold the check off. The assertions are now armed
by a flop that reset clears (rtl/top/cdep_drain.v, commit b2a500e). On the
same partition database, a second run of gatesim and structure then passed
(build/signoff/tile_gatesim):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 25 s
   PASS  gatesim      24 of 24 items passed, 188 s

The slew miss is the scan enable. The flow leaves ``scan_en`` free so that
shift paths get hold repair, and nothing then buffers its 7,414 loads. The
clock slew miss sits on the leaf nets that also carry the bank clock pins,
hung there after the tree. The hold miss is one scan input that the ECO's
``repair_timing`` did not touch (RSZ-0064). IR drop misses at the north
bank row, which is fed only from the M7 pin straps. Each stands in
signoff/pending with its figure.

Not run here: the function group (passed separately), and the own checks on
the routed data beyond the SLVT share (22.7%) and utilization.

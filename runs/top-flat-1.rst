Flat timing: the partitions' chain inputs at the east edge
===========================================================

The own check flat-timing (scripts/flat_timing.sh) times the top with the
four partitions' routed netlists and their flow extractions. Run signoff-5
(the same databases as signoff-4) fails it on functional setup at SS::

   flat_timing:   setup WNS -0.067 ns TNS -0.109 ns, hold WNS 0.022 ns TNS 0.000 ns
   flat_timing:   worst setup path into the partitions: -0.067 ns at u_tile3/u_flux/flux_value[5]$_DFF_P_/SI

   380.000 1082.049 ^ input external delay
    15.947 1097.996 ^ scan_in[25] (in)
    32.048 1130.044 ^ wire1288/Y (BUFx12f_ASAP7_75t_R)
    49.857 1179.901 ^ place4508/Y (BUFx5_ASAP7_75t_L)           42.778 fF
   327.241 1507.141 ^ u_tile3/hold5469/Y (BUFx2_ASAP7_75t_R)
    30.299 1537.440 ^ u_tile3/scan_in_buffer_1/Y (BUFx6f_ASAP7_75t_L)
                     -67.446 slack (VIOLATED)

Cause
-----

The routed top puts place4508 at (59.13, 105.30) um, beside the west-edge
ports, and its one load, u_tile3's pin scan_in[1], at (423.62, 103.68) um:
the partition's chain inputs lie at its corner on the spine side, and
u_tile3 is the south-east partition, so that corner is the die's east edge.
One BUFx5 drives the whole 365 um wire, and 327 ps of the stage is the
wire's delay into the partition's port hold buffer. The slew and load
limits, with the top's 30% margins, left the wire whole. Sign-off, which
times the same top over the partition's Liberty view, passes the path.

The closure run top-fix-1 (commit 867c7ce, a new tree and route) moved the
worst to another chain of the same partition, at -74 ps::

   flat_timing:   setup WNS -0.074 ns TNS -0.134 ns, hold WNS 0.024 ns TNS 0.000 ns
   flat_timing:   worst setup path into the partitions: -0.074 ns at u_tile3/u_pipe_x/lane_gen[2].stage2_flux[3]$_DFF_P_/SI

Fix tried
---------

Run top-fix-2 (c5842d4, the top rebuilt from its placement over the same
partition):
after the resize step's repair, repair_design repeats every signal wire
longer than 120 um, with the same slew and load margins
(flow/cdep_top/repeat.tcl, CDEP_MAX_WIRE_LENGTH)::

   [INFO RSZ-0037] Found 333 long wires.
   [INFO RSZ-0038] Inserted 601 buffers in 334 nets.

Flat timing of top-fix-2 passes in both modes at both corners::

   flat_timing: mode   corner setup WNS setup TNS  hold WNS  hold TNS (ns)
   flat_timing: func   slow       0.005     0.000     0.024     0.000
   flat_timing: func   fast       0.170     0.000     0.007     0.000
   flat_timing: shift  slow       0.886     0.000     0.024     0.000
   flat_timing: shift  fast       0.913     0.000     0.008     0.000
   flat-timing PASS

The worst path into the partitions is now u_tile3/ptcl_data_pin[2] SI at
+13 ps (func, slow). The shift-mode hold of -1 ps at SS in signoff-5 is the
class that the ECO step's flavour changes answer (runs/top-eco-2.rst).
The repeaters added 601 buffers beyond the flow's own repair (which
inserted 711 in both runs), and the global route ended without overflow. Sign-off of the
same database: runs/top-fix-2.rst.

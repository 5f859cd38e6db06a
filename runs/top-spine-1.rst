Spine height from trial global routes
=====================================

The spine was 50.22 um with no derivation, and the top's own cells fill
about 15% of it. Two trial runs of the top, each through global route,
measured what crosses its busiest cut. Both used the partition's views
written from its clock tree database of run signoff-1 (placement parasitics,
outline 207.792 x 103.680 um) in a work tree of their own, 5 to 6 threads.

* top-trial-2: commit 3b49a22, spine 50.22 um.
* top-trial-3: the same with ``CDEP_SPINE`` = 44.5 (44.55 um after rounding
  to rows), committed in da9a2a8.

The wires were counted from the global route's guides on the horizontal
layers (M2, M4, M6) that cross a vertical cut inside the spine, by a script
run by hand on 5_1_grt.odb:

.. code-block:: text

   top-trial-2 (50.22 um)               top-trial-3 (44.55 um)
   x=180 M2=474 M4=382 M6=216           x=180 M2=542 M4=415 M6=268
   x=220 M2=454 M4=429 M6=211           x=220 M2=428 M4=427 M6=277
   x=260 M2=582 M4=391 M6=94            x=260 M2=603 M4=343 M6=156

At 44.55 um the spine has 1,237 M2, 928 M4 and 696 M6 tracks, 2,861 in all,
so its busiest cut (x = 180 um, 1,225 guides) uses 43%; at 50.22 um the same
cut used 34%. The router's own totals:

.. code-block:: text

   top-trial-2  [INFO GRT-0096] M2 31.18%  M4 32.86%  M6 22.07%  overflow 0
   top-trial-3  [INFO GRT-0096] M2 31.69%  M4 36.60%  M6 31.94%  overflow 0

.. list-table::
   :header-rows: 1

   * - Run
     - Spine
     - Die
     - Overflow
     - Setup at global route (SS)
     - Hold
   * - top-trial-2
     - 50.22 um
     - 423.63 x 257.58 um
     - 0
     - +0.9 ps
     - +10.1 ps
   * - top-trial-3
     - 44.55 um
     - 423.63 x 251.91 um
     - 0
     - -5.5 ps (u_drain/work_gen[2].word[30])
     - +10.1 ps

The lower bound is set by the seam buffers, which stand 42.0 um tall, and by
the 640 west-edge pins, which need 41 um at the pin placer's 0.064 um; wires
do not bind. The spine is now 44.55 um (da9a2a8).

The miss of top-trial-3 was not the spine's: the drain's seam sum into
work_gen[2] was launched by u_drain/stage3_select[1] 98 ps after its
capture (the launching leaf buffer alone took 68 ps), while the paths out of
the work words kept 57 ps. The top's clock gate pass now delays a gate whose
registers' inputs are short of setup while their outputs have room
(da9a2a8, bounded in ec42bed after its first version delayed the drain's
main gate on a -210 ps slack from paths not yet repaired). In the top of run
signoff-1, on the 44.55 um spine:

.. code-block:: text

   u_drain/work_gen\[1\].u_work_gate/u_icg: input slack 41.6 ps after 1 stages, was 18.8 ps; output slack 56.4 ps
   u_drain/work_gen\[2\].u_work_gate/u_icg: input slack 43.6 ps after 1 stages, was 20.9 ps; output slack 56.6 ps
   global route: overflow 0, setup +1.8 ps, TNS 0, hold +10.0 ps

Not checked: routing of top-trial-2 and top-trial-3 beyond global route.

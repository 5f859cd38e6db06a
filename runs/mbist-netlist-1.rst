Memory BIST on the final netlists
=================================

``make mbist-netlist`` (scripts/mbist_netlist.sh) in run signoff-4 wrote
the routed top's netlist and the routed partition's netlist, instantiated
the partition in all four places, and simulated the BIST command over the
register ring with Verilator, once clean and once with two stuck bits. It
took about 6 minutes, 309 s of them to build the simulation; each run
simulates 3.0 us (3,167 ``clk`` cycles) in under a second.

.. code-block:: text

   mbist_netlist: fault run: u_tile3 u_bank_y1/u_ram read data bit 13 stuck at 0, u_seam2/u_ram read data bit 40 stuck at 1
   mbist_netlist: clean: 52 macros with every word read and written 5 times, of 52
   mbist_netlist: clean: BIST_RESULT 0x8000 (valid; failing: none)
   mbist_netlist: fault: u_tile3 bist_done 1285 cycles after bist_start, bist_fail 1
   mbist_netlist: fault: BIST_RESULT 0x8018 (valid; failing: u_tile3, seam buffers)
   mbist-netlist PASS

=========  ===================  ========================================
Run        Faults               BIST_RESULT read over the ring
=========  ===================  ========================================
clean      none                 0x8000, no failing macro group
fault      u_tile3 bank y1,     0x8018, u_tile3 and the seam buffers
           seam buffer 2        failing, the other partitions clean
=========  ===================  ========================================

The check runs in ``make signoff`` and stays outside CI. The macros are
simulated by their behavioural models, since they have no layout of their
own.

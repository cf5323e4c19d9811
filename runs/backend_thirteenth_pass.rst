Back end, thirteenth pass
=========================

Run B13 is the first clean run of the revised design: ``make signoff
NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=12`` from a clean clone of
commit 24929fc with an empty build folder, in one go, with no copied or
restamped stage. It carries the encoder loop and stall revision
(runs/encoder_revision.rst), the parasitic estimates per corner (plan,
"Parasitic estimates"), the occupancy registers beside the encoder and the
flow's fanout limit of 64.

Placement and global route
--------------------------

The flow's own view at ss in func_high, from the stage logs of B13 (the same
figures came out of a trial build of the same commit):

.. list-table::
   :header-rows: 1

   * - stage
     - estimate
     - worst setup
     - note
   * - placement, after repair
     - placement, ideal clocks
     - -0.237 ns (core_clk, 7 endpoints), -0.062 ns (link_clk)
     - ``select_hit`` through the index encoding and the multiplexers into
       ``mask``; the reader's commit sum (a ripple of four maj3)
   * - clock tree, after repair
     - placement, propagated clocks
     - -0.037 ns
     - -0.322 ns before the repair
   * - first global route
     - global route
     - -0.951 ns
     - 0 overflow, 5.63 m of wire (B12: 5.45 m)
   * - repair before the final route
     - placement
     - +0.002 ns
     - 6 cells resized, 6 buffers
   * - final global route
     - global route
     - -0.867 ns
     - ``occupancy_from_skid[9]`` into ``encoder_busy``, small cells on
       long estimated wires

The global-route estimate reads chains of short nets too slow by their pin
stubs (plan, "Parasitic estimates"), and the repair before the final route
works on placement estimates, which met.

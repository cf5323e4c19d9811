Back end, tenth pass
====================

Run B10 rebuilds the back end from global placement with the link domain's
cells spread over a taller strip of the north band (commit d6ba8c3), and
takes the new routed database through the ECO of commits 20fe950 and
85ae756. It follows run B9, whose route knotted in the same two places as
B8's although the changed cells no longer moved.

Cause of the north knot
-----------------------

Global placement pulls part of the link domain (readers' pointers, the
banks' read addresses, Gray beat counts) into the south band, towards the
writers it crosses to. The flow then lifts those cells into the north band,
each at its own x, and mapped the south band's 550 um of height onto a strip
of 40 um at the foot of the band. The cells crowd at the writers in the
south band, so the strip above channel 0's upper banks came out fuller than
the rows can hold, while the rest of the north band stayed empty.

.. list-table:: Cell density of the routed databases in x 1,500 to 1,700, rows of 20 um
   :header-rows: 1

   * - y (um)
     - B6
     - B10
   * - 1,480
     - 88%
     - 68%
   * - 1,500
     - 104%
     - 74%
   * - 1,520
     - 76%
     - 28%
   * - 1,540
     - 25%
     - 24%
   * - 1,560 to 1,620
     - 3% or less
     - 19 to 30%

Densities over 100% count the area of each cell in the bin of its centre.
The ECO's repairs added 2% to this area, and the route of B8 and B9 could
not clear it.

Fix
---

``flow/global_place.tcl`` now lifts the cells into a strip of
``LINK_STRIP`` um (160), and spreads the cells of each 50 um column evenly
over the strip's height in their old vertical order. Setup on the first
global routes improved too, since the lifted cells no longer stand on each
other's sites:

.. list-table:: Before routing, func_high at ss (flow estimates)
   :header-rows: 1

   * - stage
     - B6
     - B10
   * - after the tree's setup repair
     - -0.039 ns, TNS -0.159 ns
     - -0.041 ns, TNS -0.158 ns
   * - final global routes
     - -1.201 ns, TNS -90.4 ns
     - -1.129 ns, TNS -76.7 ns
   * - detailed route, 12 threads
     - 0 violations after 17 iterations
     - 0 violations after 12 iterations (1,515 s)
   * - ECO setup pass, flow's view on the routed extraction
     - -0.781 ns, TNS -23.9 ns
     - -0.499 ns, TNS -12.3 ns

Two faults of the ECO script came up on the new database. The core reset
multiplexer now reaches the reset inverter through a buffer of the
electrical repair, and the shift pass stopped on it (``invalid command name
"NULL"``, the buffer has no Y pin). The pass now walks up through such
buffers to the multiplexer and moves them with it. The scan-shift hold
repair left its buf_1 chains beside their drivers, so that the last buffer
drove up to 517 um to a skid flag's SCD pin. Each new hold buffer now goes
beside the load at the end of its chain (8 um for that pin).

The edit passes changed 1,185 cells (B9: 1,382), and the routing pass added
717 diodes with 730 shifts of neighbours.

Route
-----

The ECO's route ran in the same two forms as B9's, one round of up to 64
iterations on 7 threads each, from the same edit passes.

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 6
     - 9
     - 13
     - 15
     - 27
     - 35
   * - B10, changed nets (5,905 nets)
     - 55,460
     - 4,119
     - 1,721
     - 850
     - 224
     - 224
     - 
     - 
   * - B10, every net (37,420 nets)
     - 57,312
     - 5,610
     - 1,320
     - 754
     - 227
     - 203
     - 9
     - 4 (0 after iteration 48)

The north knot did not form: after iteration 3 of the route of the changed
nets, 3,029 of its 4,119 markers lay in channel 0's encoder and crossbar (x
1,000 to 1,300, y 100 to 300) and 45 in the whole north band (B9: 3,069 in
x 1,500 to 1,700 alone, after iteration 5). After iteration
15 all 224 lay within x 1,120 to 1,220, y 180 to 280, among gates of drive
4 and 8 (a2111oi_4, o2111ai_4, a221oi_4, nor4_4, nor2_8) and two buf_16
repeaters of the crossbar's select nets; the ECO had resized 85 of the 967
cells in 140 x 120 um there, 33 of them to drive 4 or 8. That route held
224 from iteration 13 to 16 and was stopped. The route of every net went on
falling: 4 violations (met1 shorts in the same cells) from iteration 35, 3
from iteration 43, 2 from iteration 46 (one short between ``_04189_`` and
``_04450_`` at x 1,196, y 216, reported twice) and none after iteration 48.
The stage took 7,867 s; 308 nets then broke the antenna rule at 352 gate
pins.

A trial that kept logic gates above drive 2 out of the ECO's setup repair
(not committed) gave -0.568 ns instead of -0.499 ns in the flow's view and
the same knot in the route of the changed nets (2,563 violations after
iteration 4, against 2,453), and was stopped.

Antenna pass and sign-off
-------------------------

The antenna pass (commit 333039c) found 352 gate pins on 308 nets breaking
the rule after the route and no router marker. Its first round fitted 352
diodes with 385 shifts of neighbours, and its route of 1,282 nets then
stopped before its first iteration::

   [ERROR DRT-1231] Pin u_channel0.u_fifo.u_reader.capture_pointer\[28\]_reg/RESET_B does not have access point

A second try took out the new diodes beside that cell before routing again,
and found none there, so the cause is one of the shifted neighbours and
was not found in the time left. The default is now no round (commit
451e765), and the pass only reports the antenna nets.

The sign-off ran in a clone of commit 258ecea with ``make signoff
NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=12 ECO_ANTENNA_ROUNDS=0``, which
builds what commit 451e765 builds by default (back end from the routed ECO
database 33 s, hand-off 103 s, ``signoff run`` on 12 jobs about 25 minutes,
the figures recorded in runs/signoff.csv)::

   SIGNOFF FAIL frostfish_evr (not signed off): 22 passed; failed: routing,
   lvs, clocks; open: antenna, slack, electrical

Routing, LVS and clocks failed only because their pending rows had nothing
left under them, and the rows are now removed. The clone stood outside the
project's folder, so ``lock`` had nothing to compare there; it passes in CI.

.. list-table:: Sign-off figures, B8 against B10
   :header-rows: 1

   * - item
     - B8
     - B10
   * - routing, DRC, LVS
     - 239 router markers; DRC 66 markers; 28 LVS shorts
     - clean; DRC clean; LVS passes (SRAMs as black boxes)
   * - setup at ss, func_high
     - -1.357 ns, 199 endpoints, TNS -67.06 ns
     - -1.546 ns, 250 endpoints, TNS -75.23 ns
   * - setup at ss, func_low
     - -0.421 ns, 6 endpoints
     - -0.016 ns, one endpoint
   * - hold, scan shift at ff
     - -0.011 ns, csi_pull into u_merger.pull_reg
     - -0.012 ns, the same endpoint
   * - recovery, every mode
     - passes
     - passes (scan shift +3.463 ns at ss)
   * - scan_clk port-register arrival at ss
     - 1.443 ns from the mean (limit 1.2)
     - 0.798 ns
   * - clock-pin slew at tt
     - 140.35 ps at worst
     - 141.95 ps at worst
   * - antenna
     - 210 nets
     - 308 nets
   * - slew over 1 ns at ss
     - 243 pins, worst 2.745 ns
     - 202 pins, worst 1.522 ns (diodes ANTENNA_7474 and ANTENNA_7476)
   * - capacitance
     - 5 pins at ss, worst 235.2 fF
     - one SRAM read data pin, 29.42 fF at ss against 27.56 fF
   * - minimum pulse width on core_clk
     - at least 4.112 ns at ss
     - at least 4.103 ns at ss
   * - static IR drop
     - 
     - 0.045% (VGND), estimate
   * - power on the workload, tt
     - 
     - 174.3 mW (estimate)

The worst setup path is the crossbar select of B6 and B8, from
``u_channel0.u_sequencer.input_occupancy[0]_reg`` to
``u_channel0.u_crossbar.select[90]_reg``, 0.19 ns worse than in B8. The
path report was not read further in this run.

What B10 leaves open
--------------------

* Setup at ss on the crossbar selects (-1.546 ns), the 308 antenna nets,
  202 pins over 1 ns slew at ss and one SRAM read pin over its capacitance,
  the func_low crossing into committed (-0.016 ns) and the hold miss at
  csi_pull in scan shift at ff (12 ps).
* The antenna pass's access-point failure, whose cell neighbour was not
  found.

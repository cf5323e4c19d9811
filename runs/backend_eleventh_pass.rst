Back end, eleventh pass
=======================

Run B11 takes run B10's routed ECO database on through touch passes, a
second route of every net and the antenna pass of commit 3df41d3. It aims at
the small misses that B10 left after the ECO's route: slew, one SRAM read
pin over capacitance, func_low setup and one hold endpoint in scan shift.

The stages up to B10's ECO route (``5_6_eco``) were not run again. They were
copied from B10's build folder, and their stamps were set by hand to the new
flow's, since the flow's changes to ``flow/eco.tcl`` and
``flow/eco_route.tcl`` add the touch pass, the diode switch and the retry on
pins without access point and leave the commands of B10's passes as they
were (B10's ECO route never stopped on such a pin). A build from a clean
checkout runs them again.

Touch passes
------------

B10's sign-off listed 202 slew pins at ss on 48 nets. Most were gates of
drive 1 or 2 within 0.1 ns of the 1 ns limit, which the ECO's setup pass had
sized on the routed stage's wires before the ECO's route laid every net
anew. The rest were eight buf_16 repeaters on long nets with up to 12
antenna diodes, the scan clock's repeater to the test multiplexers (a
clkbuf_8 on 495 fF, 1.48 ns), which repair_design leaves alone as a clock
net, and the core reset's inverter.

The touch passes read the routed ECO database with its own extraction (30 s
a corner), one corner and mode a pass, and start a new list of changed
cells:

.. list-table::
   :header-rows: 1

   * - pass
     - edits
     - flow's view after the pass
   * - ``5_7_1_touch``, ss, func_low
     - 38 cells resized and one buffer by repair_design; the scan clock's
       repeater to clkbuf_16; 28 repeaters on 9 nets, one of them a buffer
       beside the SRAM read data pin; one cell upsized by the setup repair
     - setup -0.016 ns before, 0.000 after
   * - ``5_7_2_touch_shift_hold``, ff, scan shift
     - one hold buffer (csi_pull into u_merger.pull_reg), moved beside its
       load
     - hold +0.020 ns before, +0.063 after
   * - ``5_7_3_touch_hold``, ff, func_high
     - none
     - hold +0.066 ns

The passes changed 109 cells; 73 were fitted into their rows with 23 shifts
of neighbours and 9 left to the detailed placer.

Route of the touched nets
-------------------------

The first form routed only the nets of the 109 cells and of their row
neighbours (381 nets). It stopped four times on a pin without access point
on a net whose wires it had kept, each time on a RESET_B pin of a reset
tree's register, and took that cell's nets off before starting again::

   [ERROR DRT-1231] Pin u_channel0.u_fifo.u_reader.capture_pointer\[28\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_channel1.u_sequencer.next_row\[0\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_channel0.u_fifo.g_bank\[0\].u_bank.write_data\[27\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_channel0.u_crossbar.select\[66\]_reg/RESET_B does not have access point

Between the stops it counted 6,902 violations after its first iteration and
4,081 after its fourth, 4,018 of 4,636 of them shorts spread over the south
band, and it was stopped. The same stops came in a scratch session that took
the wires off one reset net alone (``net3552``, 42 pins, the net of
``capture_pointer[28]_reg``) on B10's ECO database and routed it with every
other wire in place: the pins of three other reset nets lost their access
points in turn, and after the third start the router left 56 violations
after three iterations. So a route of a few nets among kept wires is not
reliable on this database, whatever the change, and the cause is in the
router's handling of kept wires around these pins rather than in the touch
passes' edits. It was not found.

Route of every net
------------------

The touch route then took every net again, as B10's ECO route does, after
a diode beside each of the 350 gate pins that broke the antenna rule on
B10's ECO wires (350 diodes, 382 shifts of neighbours, 37,450 nets, 12
threads):

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 5
     - 10
     - 16
     - 19
     - 21
   * - B10, ECO route of every net
     - 57,312
     - 5,610
     - 
     - 
     - 
     - 
     - (0 after 48)
   * - B11, touch route of every net
     - 58,414
     - 5,030
     - 1,012
     - 148
     - 38
     - 6
     - 0

It took 2,508 s and left 210 nets that break the antenna rule at 240 gate
pins (B10: 308 nets, 352 pins).

Antenna pass
------------

The antenna pass (commit 024e9e7) put each of the 240 diodes into the
nearest free sites within 10 um of its gate, with no other cell moved, and
routed the 210 diodes' nets alone. The route stopped once on a pin without
access point (``csi_data[57]_reg/RESET_B``) after 6,254 violations in its
first iteration. After the restart it counted 8,593 violations after its
first iteration, 3,385 after its second, 2,382 after its eighth and 2,277
from its twentieth on::

   eco antenna: round 1, 2277 violations
   eco antenna: round 1 undone (2277 violations), the database of round 0 is kept

The round took 1,294 s and was undone, so the final database is the touch
route's, with its 210 antenna nets. A route of a few hundred nets among
kept wires fails here as the touch route of the changed nets did, and the
antenna pass now makes no round by default (commit 335c2ef).

Sign-off
--------

``make signoff SIGNOFF_JOBS=12`` ran in a clone of commit 3df41d3 with the
default thread counts (back end 4,025 s from B10's ECO database, most of it
the touch route and the antenna round; hand-off 118 s; ``signoff run``
about 24 minutes on 12 jobs)::

   SIGNOFF OPEN frostfish_evr (not signed off): 25 passed; open: antenna,
   slack, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record

Every check that is not open passes, and the project's own checks pass
(check-scan, fourstate, check-clocks, check-floorplan). The clone stood
outside the project's folder, so ``lock`` had nothing to compare there; it
passes in CI. The figures are in runs/signoff.csv.

.. list-table:: Sign-off figures, B10 against B11
   :header-rows: 1

   * - item
     - B10
     - B11
   * - verdict
     - SIGNOFF FAIL, 22 pass
     - SIGNOFF OPEN, 25 pass
   * - setup at ss, func_high
     - -1.546 ns, 250 endpoints, TNS -75.23 ns
     - -0.912 ns, 201 of 30,773 endpoints, TNS -39.21 ns, the same worst
       path (input_occupancy[0] into the crossbar's select[90])
   * - setup at ss, func_low
     - -0.016 ns
     - +0.026 ns
   * - hold, worst of every mode and corner
     - -0.012 ns, scan shift at ff, csi_pull into u_merger.pull_reg
     - +0.036 ns, scan shift at ff, scan_in[3] into a skid flag's SCD pin
       (csi_pull: +0.208 ns at ss)
   * - slew at ss, every mode
     - 202 pins, worst 1.522 ns at two antenna diodes
     - 105 pins, worst 1.18 ns at ``_17906_`` (o22ai_1, the crossbar's
       selected[32])
   * - capacitance
     - SRAM dout1[23] at 29.42 fF against 27.56 fF
     - none over; worst dout1[16] of channel 1's bank 3 at 27.23 fF
   * - antenna
     - 308 nets
     - 210 nets (worst ``_00380_`` on met1 at committed[17]_reg/D, ratio
       784 against 400)
   * - routing, DRC, LVS
     - clean
     - clean (37,450 signal nets; LVS compared 490,213 instances)
   * - scan_clk port registers from the mean, ss
     - 0.798 ns
     - 0.870 ns (limit 1.2)
   * - clock-pin slew at tt
     - 141.95 ps
     - 139.5 ps
   * - core_clk skew / insertion at ss (check-clocks)
     - 0.465 / 3.031 ns
     - 0.477 / 3.050 ns
   * - link_clk skew / insertion at ss
     - 0.246 / 2.591 ns
     - 0.246 / 2.578 ns
   * - cell area (sign-off figure)
     - 751,402 um2
     - 752,850 um2
   * - power on the workload, tt (estimate)
     - 174.3 mW
     - 174.3 mW

Setup in func_high improved by 0.63 ns although no pass repaired it: the
repeaters on the eight long nets that fed the crossbar and the resized
drivers shortened its paths' slowest stages. The worst path is still
channel 0's encoder into the crossbar's selects.

What was not run
----------------

The stages up to B10's ECO route were copied, not run again (see above).
No touch pass repaired setup in func_high; commit 335c2ef adds one, and run
B12 is its first use. The cause of the pins without access point in a
partial route was not found.

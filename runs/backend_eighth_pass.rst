Back end, eighth pass
=====================

Run B8 routes the ECO of run B7 in a new form. B7's whole detailed route
held six violations from its thirty-first iteration on (three met1 shorts,
two met2 shorts, one met1 spacing) and was still in its thirty-fifth, ten to
thirteen minutes an iteration, when the session ended. The router writes
nothing until it ends, so B7 left no routed database.

The edit passes of commit 181ee60 reproduced B7's passes exactly (setup at ss
in func_high -0.781 ns, TNS -23.884 ns, the same 1,059 changed cells), and
the routing pass then placed the same 699 diodes.

Route form
----------

The routing pass (``flow/eco_route.tcl``) takes the wires off the nets of the
changed cells and off the nets of the cells that abut them in their rows,
since the router picks a cell's access points together with its row
neighbours. That is 1,758 cells and 5,160 nets, 2,496 of which had wires.
Every other net keeps its wires. The router then runs in rounds of 16
iterations, and each round's database is kept, so a stalled route still
leaves its wires. A round that stops on a pin without access point
(DRT-1231) starts again with that cell's nets added. No round stopped so in
B8.

.. list-table:: Violations after each iteration, 14 threads
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 6
     - 9
     - 12
     - 15
   * - B7, whole route
     - 58,892
     - 28,280
     - 25,933
     - 7,995
     - 3,125
     - 
     - 317
     - 269
   * - B8, first round
     - 49,041
     - 15,496
     - 13,301
     - 5,897
     - 2,641
     - 1,379
     - 419
     - 239
   * - B8 without diodes, 12 threads
     - 27,305
     - 9,689
     - 8,166
     - 4,227
     - 2,215
     -
     -
     -

The first round took 147 minutes. The router kept about nine cores of
fourteen busy in its first four iterations, two or three in the next three
and about one from the ninth on: the ninth iteration took 19 min 51 s of
wall time for 20 min 53 s of CPU time, against 7 min 5 s for 65 minutes in
the first. Its last markers lie in two places:

.. list-table:: Markers after the first round (239)
   :header-rows: 1

   * - area (um)
     - markers
     - what stands there
   * - x 1,600 to 1,700, y 1,500 to 1,600
     - 116
     - channel 0's FIFO reader in the north band: 50 of the 827 cells in
       x 1,550 to 1,700, y 1,480 to 1,560 were changed by the ECO, 33 of
       them resized and 14 new (repeaters, among them buffers at bank 3's
       read data pins, and diodes)
   * - x 1,100 to 1,200, y 200 to 300
     - 97
     - channel 0's crossbar and encoder: 90 of the 1,072 cells in x 1,100
       to 1,250, y 200 to 300 were changed by the ECO, 67 of them resized
       and 4 new, up to 24 in 50 x 50 um

By type they are 121 met1 shorts, 54 met1 spacing, 42 met2 shorts, 21 met2
spacing and one met4 spacing. The nets with most markers are
``u_channel0.u_fifo.u_reader.released_pointer[9]`` (24) and the net from the
last flop of scan chain 15, which stands in the reader's area, to the first
repeater of its chain towards the scan_out[15] pin on the west edge (22).

A second round started from the first round's wires. The router counted
478 violations after its first iteration, 460 from its fourth to its twelfth
and 459 after its thirteenth, and it was stopped there. Starting a round
again loses more than it gains, since the router's costs start again from
their first values.

A variant without the diodes (not committed) took 27,305 violations after
its first iteration against 49,041, but slowed down the same way, two or
three cores busy in its fifth to seventh iterations, with the same two areas
holding most markers (2,400 and 1,100 of 4,227 after its third iteration). It was stopped in its eighth iteration to
free the cores for the sign-off run below.

Sign-off on the first round's database
--------------------------------------

The first round's database was put in place of the route's output in a
clone of commit 7334ed8 (flow files as in 181ee60) and taken through
``make signoff`` there without ``--record`` (finish 26 s, GDS, hand-off 227
s, ``signoff run`` 3,055 s on 10 jobs, the project's checks 948 s)::

   SIGNOFF FAIL frostfish_evr (not signed off): 22 passed; failed: routing,
   drc, lvs, record; open: antenna, slack, clocks, electrical

.. list-table:: Sign-off figures, B6 against B8
   :header-rows: 1

   * - item
     - B6
     - B8
   * - setup at ss, func_high
     - -2.432 ns, 262 endpoints, TNS -119.9 ns
     - -1.357 ns, 199 endpoints, TNS -67.06 ns
   * - setup at ss, func_low
     - -1.234 ns, 23 endpoints
     - -0.421 ns, 6 endpoints
   * - recovery at ss, scan shift
     - -1.693 ns, 394 endpoints
     - +2.181 ns
   * - hold, scan shift
     - -0.158 (ss), -0.248 (tt), -0.218 ns (ff)
     - -0.011 ns at ff, csi_pull into u_merger.pull_reg, one endpoint
   * - antenna
     - 696 nets
     - 210 nets
   * - slew over 1 ns at ss
     - 1,173 pins, worst 6.707 ns
     - 243 pins, worst 2.745 ns (10 at tt, 4 at ff)
   * - capacitance at ss
     - 9 pins, worst 146.6 fF on an SRAM read data pin
     - 5 pins, worst 235.2 fF on the reset multiplexer (2 at tt)
   * - scan_clk port-register arrival at ss
     - 1.289 ns from the mean
     - 1.443 ns from the mean
   * - routing, DRC, LVS
     - clean
     - 239 router markers; DRC 46 m1.2, 18 m2.2, one m2.7, one m4.2; 28
       LVS shorts
   * - minimum pulse width on core_clk
     - met, at least 4.151 ns at ss
     - met, at least 4.112 ns at ss

The worst setup path is still the crossbar select, from
``u_channel0.u_sequencer.input_occupancy[0]_reg`` to
``u_channel0.u_crossbar.select[90]_reg``. The flow's view after the ECO's
sizing read it at -0.781 ns with the old wires on the new nets, and the
routed new nets cost another 0.58 ns. The worst slew now sits on the core
reset: the ECO moved the reset multiplexer and its inverter to the centre of
the reset repeaters, and the inverter ``_17017_`` drives both trunks and the
branch drivers near it (507 fF). The scan clock's arrival got worse, because
the two repeaters on the scan clock's pin net and the delay ahead of the ring
test multiplexer moved the mean 0.93 ns later and the early registers only
0.77 ns. The hold miss at csi_pull is new and 11 ps deep. ``record`` fails
because runs/signoff.csv holds B6's figures, and the run was not recorded
since its database is not routed clean.

The project's own checks pass on this database: ``check-scan`` (16 chains),
``fourstate`` (400 checks), ``check-clocks`` at every mode and corner
(core_clk 0.381 / 2.955 ns at ss in func_high, 3.216 ns insertion in scan
shift; link_clk 0.422 / 2.808 ns; Gray bus 1.292 ns at most) and
``check-floorplan``.

What B8 leaves open
-------------------

* The ECO's route. Its two knots are clusters of cells that the repairs
  changed in place, with their neighbours locked, in channel 0's reader and
  in channel 0's crossbar. A next form lets the upsized cells'
  neighbours move, or limits the sizing in a crowded area, and writes the
  router's markers at each iteration to find such knots early.
* Setup at ss on the crossbar selects (-1.357 ns) after three attempts, the
  func_low crossing into committed (-0.421 ns), the antenna nets (210), the
  slew and capacitance misses on the reset tree, and the scan clock's port
  arrival (1.443 ns).

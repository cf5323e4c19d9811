Back end, thirteenth and fourteenth passes
==========================================

Runs B13 and B14 are the first clean runs of the revised design: ``make
signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=12`` from a clean clone
with an empty build folder, in one go, with no copied or restamped stage.
They carry the encoder loop and stall revision (runs/encoder_revision.rst),
the parasitic estimates per corner (plan, "Parasitic estimates"), the
occupancy registers beside the encoder and the flow's fanout limit of 64.

B13 ran commit 24929fc. Its machine was replaced while its sign-off step was
running, after the back end (8,980 s) and the hand-off (97 s), and its build
folder and logs were lost with it, so B13 has no sign-off figures. B14 ran
commit 8b05550 on the new machine, whose RTL and flow are those of 24929fc
(the commits between them change only documents and run records). B14
repeated every figure of B13 that was compared: placement -0.237 and
-0.062 ns, the tree after its repair -0.037 ns, the first and final global
routes -0.951 and -0.867 ns, the routed stage -0.816 ns, the ECO's -0.248 ns
and the touch pass's -0.114 ns, the three routes' iteration counts (13, 22
and 17) and the antenna counts (647, 270 and 167).

B14 took 10,560 s from the empty folder to the summary: back end 8,313 s,
hand-off 99 s, ``signoff run`` 1,622 s, check-scan 79 s, fourstate 38 s,
check-clocks 390 s and check-floorplan 19 s. It says **SIGNOFF FAIL**: 25
checks pass, ``clocks`` fails, and ``antenna``, ``slack`` and ``electrical``
stay open. check-clocks fails on core_clk skew at ss. check-scan, fourstate
and check-floorplan pass.

``signoff run signoff/frostfish_evr.toml --release -j 8`` on the same build,
once, with its own output folder, took 1,924 s and says **SIGNOFF FAIL**
with 26 checks passing: the release bars leave nothing open, so
``antenna``, ``slack`` and ``electrical`` fail with ``clocks``, and
``record`` passes against the run's own figures in runs/signoff.csv.

Stage wall times
----------------

From ``run_times.txt`` of B14, in seconds. The three detailed routes are
each a route of every net and take 83% of the back end.

.. list-table::
   :header-rows: 1

   * - stages
     - seconds
     - note
   * - synthesis, floorplan, grid
     - 53
     -
   * - global placement, placement with repair
     - 219
     -
   * - scan stitching
     - 155
     -
   * - clock trees and their repairs (five sessions)
     - 129
     -
   * - first global route with repair and the final global route
     - 230
     - 0 overflow, 5.63 m of wire
   * - detailed route
     - 1,454
     - 13 iterations, the last with 0 violations
   * - extraction, ECO edit passes (four sessions)
     - 247
     -
   * - ECO route of every net
     - 2,756
     - 22 iterations to 0; 681 diodes, 2,903 changed cells, 42,690 nets
   * - extraction, touch passes (four sessions)
     - 218
     -
   * - touch route of every net
     - 2,825
     - 17 iterations to 0; 271 diodes, 737 changed cells
   * - antenna pass (no round), final, GDS
     - 33
     -

The route's violations per iteration:

.. code-block:: text

   detailed route  61269 33448 31001 8721 2142 656 254 89 44 29 8 8 0
   ECO route       71261 41574 38324 12252 4845 2606 1877 1167 793 606 270
                   89 56 18 13 13 2 2 2 1 1 0
   touch route     72589 41274 38866 12582 4612 2190 1133 771 533 383 206
                   110 64 13 3 3 0

The flow's view and the sign-off
--------------------------------

The flow's own view at ss in func_high, from the stage logs of B14:

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - worst setup
     - note
   * - placement, after repair
     - placement estimate, ideal clocks
     - -0.237 ns (core_clk, 7 endpoints), -0.062 ns (link_clk)
     - ``select_hit`` through the index encoding and the multiplexers into
       ``mask``; the reader's commit sum
   * - clock tree, after repair
     - placement estimate, propagated clocks
     - -0.037 ns
     - -0.524 ns before the repair
   * - first global route
     - global route estimate
     - -0.951 ns
     -
   * - final global route
     - global route estimate
     - -0.867 ns (TNS -55.7 ns)
     - ``occupancy_from_skid[9]`` into ``encoder_busy``
   * - routed stage
     - extracted, kit's maximum rules
     - -0.816 ns (TNS -44.9 ns)
     - the ECO's first pass reads it
   * - ECO, after setup sizing
     - the same extraction
     - -0.248 ns (TNS -0.34 ns)
     -
   * - ECO route
     - extracted again
     - -0.643 ns (TNS -5.01 ns)
     - the route of every net moved the sized paths' wires
   * - touch pass, after setup sizing
     - the same extraction
     - -0.114 ns
     -
   * - sign-off, final database
     - sign-off's own extraction
     - **-0.168 ns** (6 of 31,059 endpoints, TNS -0.340 ns)
     - ``select_hit[43]`` into channel 1's ``mask[28]``

The estimate on the final global routes (-0.867 ns) lies 0.051 ns from the
extraction of the same wires after detailed routing (-0.816 ns). Against
the sign-off figure of the final database (-0.168 ns) it is 0.70 ns off,
but that database went through two rounds of ECO sizing on extracted wires
after the global routes, so the two figures do not describe the same
netlist. Before the per-corner estimates, B6 read -1.201 ns on its final
global routes against -2.432 ns at sign-off.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - check
     - B14
     - B12
   * - setup, func_high, ss
     - -0.168 ns, 6 endpoints, TNS -0.340 ns
     - -0.870 ns, 96 endpoints, TNS -26.79 ns
   * - setup, func_low, ss
     - +0.145 ns
     - +0.014 ns
   * - setup, scan_shift, ss
     - +0.575 ns
     -
   * - hold, worst of every mode and corner
     - +0.034 ns (scan shift, ff, ``csi_pull``)
     - +0.027 ns
   * - antenna nets
     - 167
     - 205
   * - slew pins over 1 ns at ss
     - 55, worst 1.071 ns (``input_flags[198]`` of channel 0 with its diode)
     - 125, worst 1.126 ns
   * - capacitance pins
     - 1, ``g_bank[2]`` of channel 0, ``dout1[10]``, 29.13 fF at ss against
       27.56 fF
     - 0
   * - port-register clock arrival
     - core_clk 0.759 ns from the mean at ss, against 0.5 ns (one register)
     - passes
   * - core_clk skew at ss (check-clocks)
     - 0.875 ns against 0.6 ns
     - 0.482 ns
   * - cell area, utilization
     - 767,965 um2, 49.7%
     - 753,380 um2, 49.3%
   * - power on the workload, tt
     - 176.6 mW (estimate)
     - 174.3 mW
   * - DRC, LVS, routing, IR drop
     - clean, passes, 0 violations, 0.045% (estimate)
     - the same

Routed worst paths at ss and ff (sign-off ``timing/*/setup.rpt`` and
``hold.rpt``, removal and recovery aside):

.. code-block:: text

   func_high  ss setup -0.1676  u_channel1.u_crossbar.select_hit[43]_reg -> u_channel1.mask[28]_reg
   func_high  ss hold   0.5060  u_channel1.u_fifo.u_reader.u_toggle_sync.stage[1]_reg -> toggle_seen_reg
   func_high  ff setup  1.5786  u_timestamp.gray[3]_reg -> u_timestamp.u_gray_sync.stage[35]_reg
   func_high  ff hold   0.1059  u_channel1.u_fifo.u_reader.u_toggle_sync.stage[1]_reg -> toggle_seen_reg
   func_low   ss setup  0.1454  u_channel1.u_fifo.u_reader.capture_valid[3]_reg -> committed[23]_reg
   func_low   ff hold   0.1059  (as func_high)
   scan_shift ss setup  0.5747  u_timestamp.gray[3]_reg -> u_timestamp.u_gray_sync.stage[35]_reg
   scan_shift ff hold   0.0341  csi_pull -> u_merger.pull_reg

The worst path of func_high at ss:

.. code-block:: text

   u_channel1.u_crossbar.select_hit[43]_reg/CLK (sdfxtp_1)        4.2913
   select_hit[43]_reg/Q                            0.7472         5.0385
   _25944_ nor4_2, wire3708 buf_4, _25947_ nand4_1, _25948_ nor4_4 7.2521
   fanout3070 buf_12, wire3071 buf_16, fanout3067 buf_16,
     load_slew3069 buf_16, load_slew3068 buf_16, _25949_ inv_16,
     fanout2679 buf_16, load_slew2681 buf_16                       11.1516
   _34678_ o21ai_1 ... _34734_ o31ai_4, wire1452 buf_6             14.4786
   u_channel1.mask[28]_reg/D (sdfrbp_1), library setup 0.6536
   slack                                                          -0.1676

The index encoding from the one-hot select registers takes 2.2 ns, the
buffer tree on one encoded index bit 3.9 ns (8 levels, the bit drives about
320 multiplexer inputs) and the multiplexer 3.3 ns. The select registers
are already copied per encoder block, but each slot's index is encoded once
and fans out to all 16 mask bits of every vector. The next remedy is in the
RTL: an index encoding per group of mask bits, from select copies of its
own, so that no index bit drives more than about 40 loads.

The flags' input paths
----------------------

The OR of each flag group stands beside its pins and the occupancy register
beside the encoder. Measured on B14's final database with the hand-off's ss
extraction (OpenSTA, propagated clocks, func_high), every flag input path
meets:

.. code-block:: text

   FLAGS channel 0: 680 paths, worst 1.045 ns, median 2.793 ns
   FLAGS channel 1: 680 paths, worst 0.611 ns, median 2.744 ns

   arr1_flags[434] (in)                      6.000  10.338
   input1013/X clkbuf_2                      0.673  11.011
   _28665_ nor2_1, _28666_ nand2_1,
     _28670_ nor2_1                                  12.522
   _28678_ nand2_2                           0.641  13.162
   u_channel1.u_sequencer.input_occupancy[15]_reg/D (sedfxbp_1)
   library setup 1.105                        slack  0.611

The worst flag path has 2.83 ns from the pin to the register, within the
plan's budget of about 2.9 ns with the enable flop's setup of 1.1 ns.

Clock skew
----------

One register of the SRAM field, ``u_channel0.u_fifo.g_bank[3].u_bank.write_data[31]_reg``,
stands more than 100 um along x from every other register of the field, so
the trunk gave it a tap of its own. The tree builder put no level below a
tap with one sink, and the register was clocked 0.7 ns ahead of the others
(3.310 ns midway against 3.999 to 4.184 ns for the rest at ss). The field's
other taps held 2 to 13 registers. Both the sign-off's port-register check
(0.759 ns from the mean against 0.5 ns) and check-clocks (core_clk skew
0.875 ns against 0.6 ns) fail on it. Every other figure of check-clocks
passes: insertion 2.889 ns at ss, link_clk 0.157 / 2.562 ns, Gray bus
1.059 ns.

After B14, the trunk merges a column of fewer than half of
CLOCK_FIELD_TAP_SINKS registers into its nearer neighbour along x. Rebuilt
from B14's scanned placement, the field then has six taps of 8 to 13
registers (ten before), and check-clocks at the tree stage (placement
estimates, func_high, ss) reads core_clk skew 0.384 ns against 0.855 ns.
This change has not been routed yet.

Antennas
--------

The flow's antenna check read 675 nets on the routed stage (647 on the
ECO's input after its edit passes), 270 after the
ECO's diodes and route, and 167 after the touch pass's diodes and route;
sign-off reads the same 167. The map of B12's nets (runs/antenna_map_b12.rst)
holds for the rest: most are long met3 flag runs into the input registers.

Trial of a second select copy
-----------------------------

After B14, a trial RTL gave each half of a slot's mask bits its own copy of
the select registers and its own index encoding, so that an index bit
drives about 160 multiplexer inputs instead of 320. The bench (12 of 12 runs)
and coverage passed on it. It added 585 cells after synthesis (31,627
against 31,042) and was judged on B14's flow to the first global routes:

.. list-table::
   :header-rows: 1

   * - flow's view at ss, func_high
     - B14
     - trial
   * - placement, after repair
     - -0.237 ns, 7 endpoints
     - -0.355 ns, 17 endpoints (worst in the sequencer's row count)
   * - final global route
     - -0.867 ns, TNS -55.7 ns
     - -0.834 ns, TNS -45.6 ns

The gain on the global routes was 0.033 ns at placement cost, short of what
a routed run would need, so the trial did not land and the RTL stays at
24929fc. Mutants, equivalence and gate-level runs were not run on it.

What was not run
----------------

* No jumper or per-net length repair is in the flow, and no diode round
  after detailed routing. One trial of ``repair_antennas -jumper_only`` on
  B12's first global routes, followed by a detailed route, cut the routed
  stage's antenna pins from 716 to 604: met1 and met2 pins fell from 190 to
  45, met3 stayed at about 510 (514 to 505). Its logs were lost with the
  machine, and the jumpers with diodes after them were not tried. The route of the changed nets alone is recorded
  in runs/eco_route_changed_nets.rst: on a copy of B14's build it reached
  0 violations after 13 iterations, but it is not yet the flow's form.
* The SRAM read-data pin over its capacitance limit (B10 had the same pin
  class) had no attempt in this run.

Back end, first pass
====================

We took the placed database of the flow (``3_place.odb`` at SLOTS 4, RTL of
commit 0da1ece, 25,040 cells before scan) through scan stitching, the clock
trees, timing repair and global routing on 8 threads, and ran the project's own clock,
Gray-bus and scan-shift checks on the result. Timing is from OpenSTA in the
flow's own sessions, with parasitics estimated from placement, not from
sign-off. Every figure that involves an SRAM rests on its typical view and is
an estimate.

The stages and their databases:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
     - run time
   * - scan stitching
     - ``flow/scan.tcl``
     - ``3_scan.odb``
     - 2 min 50 s
   * - clock trees
     - ``flow/cts.tcl``
     - ``4_1_cts.odb``
     - 50 s
   * - setup repair, both corners
     - ``flow/cts_repair.tcl``
     - ``4_2_cts_setup.odb``
     - 4 min
   * - hold repair, func_high at ff, scan_shift at ss and at ff
     - ``flow/cts_hold.tcl``
     - ``4_3_cts_hold.odb``, ``4_4_cts_shift.odb``, ``4_cts.odb``
     - 40 s each
   * - global route and antennas
     - ``flow/global_route.tcl``
     - ``5_1_grt.odb``
     - did not converge
   * - detailed route
     - ``flow/route.tcl``
     - ``5_route.odb``
     - not run
   * - fill, DEF, GDS
     - ``flow/finish.tcl``, ``flow/stream.py``
     - ``6_final.odb``, ``6_final.gds``
     - not run on this design

Scan chains
-----------

Every scan flop (10,572) is stitched into one of 16 chains by location after
placement. A chain stays in one clock domain, named by the clock net on the
flops' clock pins before the tree. Each domain is cut into upright strips of
equal flop count and each strip is walked south to north in bands of 40 um.
The 192 synchronizer and clock-control flops stay plain and outside the
chains.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops each
   * - 0 to 12
     - core_clk
     - 745
   * - 13
     - link domain (link_clk or scan_clk through its test mux)
     - 699
   * - 14
     - ref domain
     - 106
   * - 15
     - ring domain
     - 82

The first run buffered the shift wires but left ``scan_en`` driving all
10,572 SCE pins from one buf_4: ``repair_design`` skips a net under case
analysis, and the SDC holds ``scan_en`` at 0 in func_high. The scan stage now
frees the enable for its repair, which added 243 buffers in 106 nets, the
largest remaining fanout being 87.

The project's floorplan and scan check (``scripts/check_floorplan.tcl``)
passes on ``3_scan.odb``: it traces all 16 chains from ``scan_out``, none over
1,000 flops and each on one clock net.

The shift simulation (``make check-scan``) drives a random stream into all 16
chains of the stage's netlist with the kit's cell models at unit delay, and
checks every bit at its ``scan_out`` after the chain's length. On
``3_scan.odb`` every chain passed (about 1 min). With every length off by one
(``SCAN_LENGTH_OFFSET=1``) all 16 chains failed. The first version lost the
first bit of chain 13: the FIFO bridges release the link side's flags a few
cycles after ``link_rst_n``, so the bench now waits eight cycles after its
reset pulse before shifting.

Clock trees
-----------

Three runs were stopped and their cause fixed:

* The tree builder stopped at once with
  ``[ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance
  u_clock_control.u_gate_fast.u_cell``. The RTL's clock cells are dont_touch
  from the floorplan on, so they are released while the tree is built.
* Reading the SDC again after the tree, in the tree's own session, crashed
  OpenSTA (``Signal 11`` in ``Sta::delaysInvalidFromFanin(Port const*)``).
  The tree is now written on its own and its constraints are read in a new
  session.
* The stock tree gave 6.84 ns of insertion from fast_clk at ss, and setup
  repair started from -3.80 ns WNS and -1,750 ns TNS over 1,496 endpoints.
  The path reports showed two causes outside the tree builder's reach. The
  fast_clk port drove 0.41 pF of wire to a root buffer at the sinks (1.22 ns
  at the pin, then 0.69 ns in that buffer at a 1.73 ns slew), and the
  arr_clk buffer hung on the SRAMs' branch, which the builder delays to
  match the registers, so arr_clk left 7.7 ns after fast_clk against about
  5.7 ns at the registers. We stopped the repair.

The fixes in ``flow/cts.tcl``: each clock port drives a clkbuf_16 on its
pin, and the arr_clk buffer is placed at its pin and fed from the input of
the nearest register leaf buffer. A run with larger sink clusters (30 sinks,
80 um) raised the core_clk skew from 1.37 to 2.09 ns and was dropped.

Skew below is the spread of the registers' latencies, each taken midway
between its early and late arrival. The stock column was read as the latest
late against the earliest early arrival, which counts the 5% derates too.

.. list-table:: Clock trees at ss_100C_1v60
   :header-rows: 1

   * - figure
     - stock tree
     - pin buffers, arr_clk at a leaf
     - target
   * - core_clk insertion from fast_clk (ns)
     - 6.84
     - 5.83
     - 3.5
   * - core_clk insertion from ref_clk (ns)
     -
     - 8.62
     - 3.5
   * - core_clk insertion from scan_clk (ns)
     -
     - 5.82
     - 3.5
   * - core_clk skew (ns)
     - 1.37
     - 0.66
     - 0.6
   * - link_clk insertion (ns)
     - 5.00
     - 4.80
     - 3.0
   * - link_clk skew (ns)
     - 0.86
     - 0.39
     - 0.6
   * - setup WNS / TNS before repair (ns)
     - -3.80 / -1,750
     - -1.95 / -157
     -

At ff_n40C_1v95 every clock figure passes (core_clk 2.30 ns and 0.24 ns,
3.36 ns from ref_clk; link_clk 1.97 ns and 0.16 ns). At ss neither tree meets
its insertion target. From fast_clk, 2.1 ns go to the pin buffer's 1.7 mm
wire, two tree buffers, the clock gate and the OR3, and up to 3.3 ns to
eight levels of clkbuf_16 in the builder's binary tree. From ref_clk the
registers sit 2.8 ns later still. The builder inserted 23 delay buffers
while balancing ref_clk, and we have not yet traced the 2.8 ns to them. The
hand-placed spines and a shallower tree that the plan calls for are the next
step. The timestamp's Gray bus keeps 1.17 ns of bit-to-bit skew at ss (1.44
ns in func_low) and 0.45 ns at ff, against 2 ns.

Timing repair
-------------

Setup repair ran with both corners loaded and kept to the placement stage's
moves (unbuffer, size up, pin swap, clone). It took WNS from -1.95 to
-1.59 ns and TNS from -157 to -86 ns, with 103 endpoints failing, all on
core_clk.

With both corners loaded the fast corner's hold read -4.24 ns at
``arr0_row_addr[4]`` and -2.46 ns at the flags' input registers. The report
showed arr_clk at 6.60 ns of latency at ff, which is its slow figure: a
generated clock's latency mixes the corners. Hold is therefore repaired one
corner at a time. At ff, func_high had 28 endpoints down to -0.334 ns, the
worst on the ref_clk gate's enable; 36 buffers mended them. The clock cells
are released for this repair, since a buffer cannot go in front of a
dont_touch pin, and their masters are checked after. In scan_shift at ss the
scan ports' own paths missed by up to -0.264 ns; 37 buffers mended them. A
last pass in scan_shift at ff mended 8 endpoints down to -0.073 ns with 31
buffers.

.. list-table:: After repair, ``4_cts.odb``, one corner a session, the flow's constraints
   :header-rows: 1

   * - mode and corner
     - core_clk setup WNS / TNS (ns)
     - link_clk setup WNS (ns)
     - worst hold (ns)
   * - func_high, ss
     - -0.999 / -7.55 (21 endpoints)
     - 0.063
     - 0.225
   * - func_high, ff
     - 1.578
     - 3.168
     - 0.052
   * - func_low, ss
     - 0.631
     - 0.063
     - 0.225
   * - func_low, ff
     - 1.578
     - 3.168
     - 0.052
   * - scan_shift, ss
     - 0.631
     -
     - 0.128
   * - scan_shift, ff
     - 1.578
     -
     - 0.050

The functional rows read the constraints as the repair does (``FLOW_VIEW=1``
in ``flow/report_modes.tcl``), the scan_shift rows read the SDC as it
stands. Every remaining setup miss in func_high ends on the crossbar's select
registers, the path that the placement record traces to the encoder and
crossbar logic.

With the committed SDC as it stands, the functional modes also time the new
scan paths: ``scan_in`` (scan_clk) into each chain's first SCD pin and each
chain's last flop out to ``scan_out``, as crossings between scan_clk and the
domain clocks. At ss in func_high they read down to -5.2 ns of setup and
-4.1 ns of hold at the 16 chain heads, and down to -20.8 ns of setup at 15
of the 16 ``scan_out`` ports. The Liberty setup checks on SCD hold whatever
SCE is, so case analysis on ``scan_en`` does not remove them.

Global route
------------

The first global route, with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on
met1 to met4 and the tree's double-spacing rule on the clock nets, was still
in its overflow passes after seven minutes and dropped the clock rule net by
net (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
fast_clk_pin``). A run cut to three passes ended with 10,943 overflow, 7,263
of it in cells of zero capacity over the SRAMs, carried by 243 nets that
found no room in the channels. The nets' pins showed why: the placer had
filled the 66 um channel between the SRAM rows with ordinary logic
(``_13170_``, a nand2_4 at (2226.9, 1006.4), drives an a31oi at (1508.3,
1011.8)), and the ``csi_data[44]`` port buffer stood there too, 700 um below
its north pin. The south band above channel 0's flags, between x = 750 and
1,250 um, is the other hot spot.

The route stage now takes the clock rule off and uses the platform's
adjustment of 0.2 on every layer. Ten passes on this placement still left
2,495 overflow, and the antenna repair that followed (1,692 violations at a
30% margin, 6,640 diodes in its first round) had not finished its reroute
after ten minutes, so we stopped it.

To test the cause we placed the design again in a scratch folder with soft
blockages over the ten SRAM channels (the six gaps between columns and the
four column spans of the row channel) ahead of global placement, and ran the
back end on it unchanged. The power grid came from the flow's current
``2_pdn.odb``, whose RTL is newer than that of the first placement.

.. list-table:: Global route, three overflow passes, adjustment 0.2, no clock rule
   :header-rows: 1

   * - figure
     - first placement
     - channels blocked
   * - total overflow
     - 6,141
     - 4,579
   * - overflow over the SRAMs
     - 3,842 (175 nets)
     - 1,373 (55 nets)
   * - core_clk setup WNS / TNS after setup repair, both corners (ns)
     - -1.59 / -86.0
     - -1.18 / -46.4

The channels' share falls by two thirds. The full route of 50 passes on the
blocked placement was still in pass 27 after 20 minutes, at about a minute a
pass, and was stopped. What remains is mostly the south
band between x = 1,000 and 1,500 um, where channel 0's sequencer, encoder
and crossbar meet the control pins at the centre. That calls for a lower
placement density there or routability-driven placement, which we did not
try. Until global routing converges, the routing stages run only with
``GRT_ALLOW_CONGESTION=1``, and anything routed so is for inspecting the
later stages, not a result.

Finish and GDS
--------------

Detailed routing was not reached. The finish stage and the GDS stream were
run on the placed and repaired database (``4_cts.odb`` standing in for
``5_route.odb`` in a scratch folder) to check the scripts: 396,077 fill
cells, DEF and netlist written in 27 s, and a GDS of 380 cells streamed by
KLayout in 20 s with no warning. That GDS has no signal routing and was not
checked against the decks.

Not done
--------

* Clock insertion at ss for core_clk (5.83 ns from fast_clk, 8.62 ns from
  ref_clk) and link_clk (4.80 ns), and core_clk skew at ss (0.66 ns), miss
  their targets.
* Setup in func_high at ss misses by 1.0 ns on 21 core_clk endpoints.
* Global routing does not converge, so detailed routing, antenna checks,
  DRC and LVS were not run, and no routed figure exists.
* Sign-off was not run on any of these databases.

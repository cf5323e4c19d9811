Back end, second pass
=====================

This pass took the RTL of commit 2ef5425 (25,391 cells after synthesis)
through routing to GDS on the flow of commit f2cd2c9 and later. It first
settled three questions on scratch copies of the build: the placement density
that lets global routing converge after the tree, the tree builder's settings,
and why setup repair after the tree reported misses of 2 ns. Timing in this
record is from OpenSTA in the flow's sessions, with parasitics estimated from
placement unless it says otherwise. Every figure that involves an SRAM rests
on its typical view and is an estimate.

Placement density and global routing
------------------------------------

The first pass (B1) had placed at a density of 0.62 and never finished a
global route after the tree. Two copies were taken from the same power grid
through placement, scan, the tree, repair and global routing on 4 threads,
with the router's stock adjustment of 0.2 on every layer.

.. list-table:: Global route after the tree, 50 passes allowed
   :header-rows: 1

   * - run
     - placement
     - overflow passes to zero
     - router time
     - usage met1 / met2 / met3 / met4
   * - X45
     - density 0.45
     - 31
     - 11 min 47 s
     - 23.1% / 24.7% / 25.1% / 9.1%
   * - X50R
     - density 0.50, routability-driven
     - 48
     - 23 min 23 s
     - 23.6% / 25.3% / 25.3% / 10.3%

Both converged, and the lower density did so in half the time, so the flow
now places at 0.45. Overall usage is low; the passes are spent on the two
blobs of crossbar and sequencer logic, which the lower density spreads.

Setup repair after the tree
---------------------------

In both copies setup repair after the tree started from -2.4 ns and stopped
at -1.8 to -1.9 ns after 13 minutes, with about 800 endpoints failing. The
same database read with the slow corner alone gave -0.163 ns at the worst
endpoint (``u_channel0.u_sequencer.record_time[1][6]_reg/DE``). With both
corners loaded, the generated clock core_clk takes its latency from both,
which 'signoff help closing' also warns of. Setup repair now loads the slow
corner only, and hold repair keeps to one corner a session as before. On the
flow's own database (run B2 below) repair went from -1.140 ns to -0.038 ns
(TNS -0.105 ns) in 2 min 16 s.

Clock tree settings
-------------------

The stage now moves the core_clk selection (its three gates, the OR3 and
their flops) to the centre of the core_clk sinks, here (1,898, 301) um, and
puts the link_clk test multiplexer beside its pin with a clkbuf_16 after it.
On the 0.62 placement with scan, the tree alone (before repair) gave the
figures below in func_high at ss. Insertion counts from the selection's
input for core_clk and from the pin for link_clk.

.. list-table:: Tree builder settings, func_high at ss_100C_1v60, 2 threads
   :header-rows: 1

   * - settings
     - core_clk skew / insertion (ns)
     - link_clk skew / insertion (ns)
     - Gray bus skew (ns)
   * - stock clusters (20 sinks, 50 um)
     - 1.164 / 4.871
     - 1.034 / 5.719
     - 1.984
   * - clusters of 30 sinks, 100 um
     - 1.237 / 5.017
     - 0.762 / 5.427
     - 1.582
   * - 400 um between buffers
     - 1.188 / 4.900
     - 1.036 / 5.746
     - 1.515
   * - clkbuf_16 only, 30 sinks, 80 um, 600 um
     - 1.867 / 5.276
     - 1.122 / 5.514
     - 1.814
   * - stock, link mux at its pin with a clkbuf_16
     - 1.177 / 4.886
     - 1.034 / 4.874
     - 1.782

None of the builder's settings brings core_clk near its targets. The path
to the latest register shows why: below the OR3 there are nine clkbuf_16
levels of about 0.4 ns each at ss (a root split between macros and registers,
six levels of the builder's H-tree, a delay buffer and the leaf). The same
tree built on 4 threads gave 1.145 / 4.969 ns, so the builder's result also
depends on the thread count, which the flow pins. The placed inverter trunks
of the plan are still to be built; until then the clock targets at ss stand
as misses.

Global route adjustments
------------------------

A detailed route of X45, started from its global route at the stock 0.2 on
every layer, reported after its first pass::

    [INFO DRT-0199]   Number of violations = 55096.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0   8334      0   2611      0   1439      0    159
    Short                0      5  24008     68   5944      0   3317      3    101

Most of it is met1, which carries the cells' pins and the rails, while met4
stayed at 9% usage. We stopped it and gave the router per-layer adjustments
on the flow's own database (run B2), each from the same tree.

.. list-table:: Global route of B2's tree, 50 passes allowed
   :header-rows: 1

   * - adjustment met1 / met2 / met3 / met4
     - result
     - router time
   * - 0.45 / 0.35 / 0.10 / 0.10
     - 228 overflow left after 50 passes (177 on met3)
     - about 50 min, 4 threads
   * - 0.30 / 0.25 / 0.10 / 0.10
     - no overflow
     - 5 min 37 s on 3 threads, 4 min 26 s on 8

The flow now holds back 0.30, 0.25, 0.10 and 0.10. Both thread counts gave
the same congestion report.

Timing at global route
----------------------

Run B2's tree met setup after repair with placement estimates (-0.038 ns,
TNS -0.105 ns at ss in func_high). With the global route's parasitics the
same database read -3.906 ns and -1,020 ns, and -1.094 ns of hold at ss. The
worst path shows the cause::

    28  0.987  7.746  5.000  18.425 ^ _24489_/X (sky130_fd_sc_hd__mux4_2)
     2  0.787  1.145  0.871   5.440 ^ clkbuf_3_3_0_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

Both nets lie along the top of the south band, right under the lower SRAM
row's write pins (the mux4 net spans x = 971 to 1,663 um at y = 506 to
536 um, the clock net x = 1,103 to 1,460 um at y = 495 to 552 um), and the
global route took them round the crowded strip, 0.99 pF and 0.79 pF where the
placement estimate had about a fifth of that. The clock net alone adds
1.37 ns to one branch of the tree, which is the hold miss.

The flow has no repair after global routing yet. As a trial, on a copy,
repair_design and setup repair at ss with the global route's parasitics took
the database from -3.906 ns to -0.935 ns (TNS -73.4 ns) with 654 buffers
and 581 resized cells; the changed nets were not routed again. That repair,
with an incremental global route, is the next step of the flow. The detailed
route of B2 was not held back for it, so that this pass reaches a GDS and a
whole sign-off run.

Routing, finish and GDS (run B2)
--------------------------------

Global routing of B2 converged with no overflow in 4 min 26 s; antenna repair
then took five rounds at a 30% margin; the layout holds 16,181 diodes in all,
most of them from these rounds. Detailed
routing on 12 threads went from 51,066 violations after its first pass to
21,259, 19,070, 3,391 and then 280 and 185, and reached zero in its stubborn
tiles passes. Three rounds of antenna repair after it, each with a new
detailed route, left four nets, all long met4 wires into SRAM pins: ``din0[19]`` of
channel 1's bank 3, ``din0[9]`` and ``din0[20]`` of channel 0's banks 3
and 2, and ``csb1`` of channel 0's bank 0. The whole stage took 6,626 s. Fill, DEF and
netlist took 21 s and the GDS 20 s (130 MB).

.. list-table:: Run B2, routed
   :header-rows: 1

   * - figure
     - value
   * - signal wire length
     - 4,518,874 um
   * - vias
     - 448,933
   * - router violations
     - 0
   * - antenna nets left
     - 4 (SRAM pins)
   * - utilization (cells, taps, macros; fill aside)
     - 49.1%

The project's own checks on ``6_final``: ``make check-scan`` passes through
all 16 chains of the final netlist, ``make fourstate`` passes on the final
netlist (400 checks), ``make check-floorplan`` passes, and ``make handoff``
writes all 16 views in 5 min 52 s.

Clock trees after routing
-------------------------

``make check-clocks`` on ``6_final`` with the flow's extraction. Insertion
counts from the selection's input for core_clk and from the pin for link_clk.

.. list-table:: Routed clock trees, func_high
   :header-rows: 1

   * - corner
     - core_clk skew / insertion (ns)
     - link_clk skew / insertion (ns)
     - Gray bus skew (ns)
   * - ss_100C_1v60
     - 2.718 / 6.549
     - 2.163 / 5.814
     - 2.967
   * - tt_025C_1v80
     - 1.698 / 3.890
     - 1.487 / 3.614
     - 1.846
   * - ff_n40C_1v95
     - 1.238 / 2.748
     - 1.119 / 2.598
     - 1.347

After the tree, with placement estimates, core_clk had read 1.230 / 4.879 ns
at ss. Routing doubled the skew: the tree's branches along the top of the
south band were routed round the crowded strip under the SRAMs' write pins,
as the global route already showed (0.79 pF on ``clknet_3_3_0``). In
func_low the Gray bus reads 3.301 ns at ss and 2.045 ns at tt, and in
scan_shift core_clk reads 6.894 ns of insertion at ss.

Whole sign-off run
------------------

``signoff run signoff/frostfish_evr.toml --record`` on B2's ``6_final.odb``
and ``6_final.gds``, with the configuration of commit eadc6ab, took 60
minutes on 15 cores (DRC alone 60 minutes on 2 threads) and ended::

    SIGNOFF FAIL frostfish_evr (not signed off): 22 passed; failed: gatesim,
    antenna, drc, slack, clocks, electrical, sdc; not applicable: frozen,
    rebuilt, levels, faults, record

Passed: lock, design, size, structure, bench, coverage, equiv (with
``scan_en`` and ``test_mode`` at 0), crossings, placement, mutants, power,
macros, parasitics, corners, ir, rtl, grid, routing, lvs (the SRAMs as black
boxes), exceptions, constrained and goals. The misses, each now in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - worst item
     - cause
   * - slack
     - setup -5.466 ns in func_high at ss, 1,612 of 30,864 endpoints; hold
       -1.525 ns (shift paths into SCD); removal -1.589 ns
     - the routed tree's skew and the nets that global routing detoured,
       with no repair after global routing
   * - clocks
     - port registers 2.09 ns from the mean core_clk arrival at ss; clock
       slew 2.13 ns at tt on 51 pins
     - the same tree branches
   * - electrical
     - 9,459 pins over 1 ns of slew at ss; ``_24489_/X`` at 1,061 fF
     - the same detours
   * - gatesim
     - ``reset_core`` fails from random and all-ones starts on both
       netlists at 120,761.557 ns (channel 1 header row 0, row 13 expected)
     - not yet found; every other run passes from all four starts
   * - antenna
     - 4 nets into SRAM pins on met4, side-area ratio 13,573 against 9,051
     - diodes after routing did not clear them
   * - drc
     - one npc.2 marker at (1356.62, 148.50)
     - a conb_1 beside another cell after the antenna diodes went in
   * - sdc
     - ``scan_in`` and ``scan_out`` in the functional modes had no port
       budget in the configuration
     - fixed: the SDC now gives them 1 ns outside the block against their
       chain's clock, and the configuration states it; ``signoff run --only
       sdc`` on the same layout then passed all 36 items (commit a689d43)

Power on the workload at tt is 173.2 mW, 72.5 mW of it the SRAMs' stated
4 mW each plus their Liberty power, and static drop is 0.9 mV (0.05%) per
rail; both are estimates, since the SRAMs have a typical view only. The
figures went to ``runs/signoff.csv``.

What this run calls for, in order: repair after global routing with an
incremental route, the placed clock trunks, a look at the SRAM pin strip of
the south band (the write-pin side of the lower row), the antenna nets into
SRAM pins, and the ``reset_core`` failure from random starts. None of them is
an RTL change yet; the last one may become one.

.. list-table:: Worst routed setup and hold per mode and corner (sign-off ``slack``, ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - worst setup path
     - hold
   * - func_high, ss
     - -5.466
     - ``u_channel0.u_fifo.u_writer.used[0]_reg`` to ``g_bank[3].u_bank.write_data[7]_reg``
     - -1.525
   * - func_high, tt
     - -1.450
     - ``arr0_flags[616]`` to ``u_channel0.u_sequencer.input_occupancy[37]_reg``
     - -0.986
   * - func_high, ff
     - +0.694
     - the same
     - -0.640
   * - func_low, ss
     - -0.148
     - ``committed[14]_reg`` to ``u_channel1.beat_single_reg``
     - -1.525
   * - func_low, tt / ff
     - +1.405 / +1.621
     - ``u_timestamp.count[31]_reg`` to its Gray synchronizer
     - -0.986 / -0.640
   * - scan_shift, ss
     - +0.099
     - ``rst_n`` to an antenna diode's net
     - -1.525
   * - scan_shift, tt / ff
     - +1.405 / +1.621
     - as func_low
     - -0.986 / -0.640

Every worst hold path is the same shift path,
``u_channel0.u_sequencer.skid_flags[1][361]_reg/Q`` into
``skid_flags[0][397]_reg/SCD``. The Liberty hold check on SCD does not depend
on the scan enable, so it binds in every mode.

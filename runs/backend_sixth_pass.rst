Back end, sixth pass
====================

Run B6 is the release run: ``make signoff NUM_THREADS=8`` in a clean clone
with an empty build folder, which rebuilds every stage from the frozen RTL
(commit 2ef5425) to GDS, writes the hand-off views, runs the whole
``signoff run`` with ``--record`` and the project's own checks. Its first
try, on commit ace1b11, stopped in global routing (below); the run of record
is the second, on commit ce7cb4b, again from a new clone and an empty build
folder.
Timing in the flow's sessions is at ss_100C_1v60 in func_high unless it
says otherwise. Figures that involve an SRAM rest on its typical view and
are estimates.

Changes since B5
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - reason
   * - placement
     - each group-occupancy register and the gates that feed only it stand
       beside the group's flag port buffers (commit b201fb7)
     - B5's worst path ran from the flag pins through a 16-input OR whose
       later gates stood near the encoder, up to 1 mm away
       (runs/backend_fifth_pass.rst, trial figures there)
   * - global route
     - one round of diodes, on the final routes, before their slew and
       capacitance repair; the diodes are legalized with the repair's
       buffers in the one incremental route (commits 72b6c2c, ace1b11)
     - B5's diodes after the repair cost an incremental route of their own
       that had not ended after 90 minutes
   * - detailed route
     - no antenna round after detailed routing by default
       (``ROUTE_ANTENNA_ROUNDS = 0``)
     - each round is a whole detailed route (B4: 113 minutes for one), which
       the release run's time cannot hold; the nets that still break the
       rule are reported by sign-off

Global route of the new form on B5's tree
-----------------------------------------

Before the release run, the global-route stage of commits 72b6c2c and
ace1b11 was run on B5's clock-tree database (placed without the flag
groups) in a scratch folder with 6 threads and the slow corner only.

The first try (commit 72b6c2c) stopped after 20 minutes at the
``check_placement`` that followed the diodes::

    [ERROR DPL-0033] detailed placement checks failed.

Two of the 6,318 diodes abutted a ``conb_1`` or ``and2_0``, whose padding
``repair_antennas`` does not read. The second try (commit ace1b11) leaves
the diodes to the legalization inside the electrical repair's incremental
route and checks the placement after it:

.. list-table:: Global route stage on B5's tree, commit ace1b11, 6 threads
   :header-rows: 1

   * - step
     - result
   * - first route
     - 6 minutes; -2.245 ns, TNS -98.7 ns (as B5)
   * - repair on placement parasitics
     - 5 buffers, 15 cells resized
   * - final route from scratch
     - -2.711 ns, TNS -136.2 ns
   * - one round of diodes on the final routes, 50% margin
     - 1,920 violations; 869 jumpers on 704 nets; 1,322 nets left for
       diodes, 6,318 diodes; about 20 minutes after the stage's start
   * - after the diodes
     - -2.533 ns, TNS -156.8 ns
   * - slew and capacitance repair and its incremental route
     - running when the machine that held the scratch folder was stopped;
       no result

Field taps by register columns (trial)
--------------------------------------

Run B4's clock pins over 150 ps at tt all hung on the SRAM field's taps,
three a side, each over about a third of the field's bank write registers
(x 387 to 1,847 um for ``field_west_2``). ``CLOCK_FIELD_TAP_SINKS`` (commit
cd81cab and the commit of this record; 0, the default, keeps three taps a
side) splits each side's field registers into columns wherever two
neighbours along x stand more than 100 um apart, and each column along y
into taps of about that many registers. The trial ran the tree stage with
``CLOCK_FIELD_TAP_SINKS = 12`` on the release run's ``3_scan.odb`` (commit
ace1b11, below) in the working build with 3 to 6 threads. With 12 the field
gets 13 register taps (2 to 12 registers each) where it had 6 of 14 to 17.

The first form left the field branch as it was. Its registers then came
early: the tree builder puts fewer levels below a tap of 2 to 12 registers
than below the band's taps of about 100. A pair of inverters beside the
root delays the whole field branch; the first inverter's size sets the
delay. Latency at ss, func_high, midway between early and late, placement
estimates, by the analysis script's grouping of register clock pins by tap:

.. list-table:: Tree stage on B6's placement, ss, func_high (ns)
   :header-rows: 1

   * - tree
     - band registers
     - field registers
     - SRAM write clocks
     - core_clk skew
   * - three field taps a side (release flow)
     - 4.026 to 4.336
     - 3.909 to 4.283
     - 3.834 to 3.920
     - 0.426
   * - taps of about 12, no delay
     - 4.026 to 4.336
     - 3.842 to 4.025
     - 3.941 to 4.028
     - 0.494
   * - taps of about 12, clkinv_1 then clkinv_16
     - 4.026 to 4.336
     - 4.586 to 4.770
     - 4.686 to 4.773
     - not run (field 0.43 ns late)
   * - taps of about 12, clkinv_2 then clkinv_16
     - 4.026 to 4.336
     - 4.225 to 4.408
     - 4.324 to 4.411
     - 0.382 (from the grouping)
   * - taps of about 12, clkinv_4 then clkinv_16
     - 4.026 to 4.336
     - 4.071 to 4.254
     - 4.170 to 4.257
     - 0.310

With the clkinv_4 pair, ``make check-clocks`` on the tree stage's database
passes in every mode at ss, tt and ff (core_clk skew 0.310, 0.188 and
0.136 ns; insertion 2.979 ns from the fast clock's gate at ss and 3.098 ns
in scan shift, as before; link_clk unchanged). Setup after the tree stays
at -0.039 ns and hold repair inserts the same 3 buffers. Clock pins over
150 ps at tt, read by the analysis script on the tree stage's database:

.. list-table:: Clock pins over 150 ps at tt, func_high (10,990 clock pins)
   :header-rows: 1

   * - tree
     - placement estimates
     - first global route
   * - three field taps a side (release flow of ace1b11)
     - 31, worst 274 ps
     - 28, worst 319 ps
   * - taps of about 12, no delay
     - 0
     - 0
   * - taps of about 12, clkinv_4 then clkinv_16
     - 0
     - 0

The SRAMs' write clocks move 0.33 ns later with the field branch, and their
write registers with them.

First try of the release run
----------------------------

The first try (commit ace1b11, started 12:30 UTC) rebuilt synthesis (96 s),
floorplan and grid (31 s), placement (101 s global, 650 s detailed), scan
(226 s) and the tree (5.2 minutes). With the flag groups beside their pins,
setup after the tree was -0.039 ns (TNS -0.159 ns), and its global route
stage read:

.. list-table:: Global route stage of the first try, commit ace1b11, 8 threads
   :header-rows: 1

   * - step
     - result
   * - first route
     - no overflow; -1.210 ns, TNS -75.1 ns (B5: -2.245 ns, -98.7 ns)
   * - repair on placement parasitics
     - 33 slew violations, 7 buffers in 33 nets, 16 cells resized; 6 setup
       endpoints, 4 buffers, 1 cell sized up
   * - final route from scratch
     - no overflow; -2.625 ns, TNS -111.7 ns
   * - one round of diodes on the final routes, 50% margin
     - 2,392 violations; 1,080 jumpers on 912 nets; 1,653 left for
       diodes, 10,645 diodes
   * - after the diodes
     - -2.627 ns, TNS -198.5 ns; estimates missed the routes to 19 pins
       (EST-0026)
   * - slew and capacitance repair
     - stopped at once::

           [ERROR EST-0104] inconsistent parasitics state

``repair_antennas`` legalizes its diodes itself, and that moved other cells
off their routes; the repair's first estimate of a changed net then found a
route that no longer reached its pins. The hand-off step of ``make
signoff`` began the back end again, and the run was stopped. The stage now
routes the netlist with its diodes once more from scratch before the repair
(commit b094d64), as it already does for the repaired netlist; the repair's
own incremental route is the form that ran in B5.

Since the run was begun again anyway, the field taps by register columns
went in by default (commit ce7cb4b, ``CLOCK_FIELD_TAP_SINKS = 12``; trial
above). The second try started from a new clone of ce7cb4b with an empty
build folder at 14:01 UTC and rebuilt every stage to the tree in 27 minutes
(synthesis 101 s, placement 110 s and 753 s, scan 278 s, tree 6.4 minutes).

Second try: the diodes' own route
---------------------------------

The same global-route stage was run on the working build's tree database,
which is the second try's (same flow, same inputs), in a scratch session
with 6 threads, ahead of the release run. It read:

.. list-table:: Global route stage, commit ce7cb4b, field taps, 6 threads
   :header-rows: 1

   * - step
     - result
   * - first route
     - no overflow; -1.418 ns, TNS -86.5 ns
   * - repair on placement parasitics
     - 32 slew violations, 8 buffers in 32 nets, 15 cells resized
   * - final route from scratch
     - no overflow; -2.897 ns, TNS -101.0 ns
   * - one round of diodes on the final routes, 50% margin
     - 2,379 violations; 1,044 jumpers on 890 nets; 1,625 left for diodes,
       10,682 diodes
   * - route from scratch of the netlist with its diodes
     - ``[ERROR GRT-0116] Global routing finished with congestion.``

The release run's own global route had reached its first route (-1.418 ns,
as in the scratch session) and was stopped. The stage now makes the repair
of slew and capacitance first, on the final routes, with the incremental
route of its legalized cells that ran in B5, and puts the diodes in last:
``repair_antennas`` places them and routes their nets, and nothing is
legalized or routed after it (commit 7bc7cf9). The placement check after the
diodes is made without the padding of ``conb_1`` and ``and2_0``: the padding
keeps an ``o21ai_0`` from abutting them (npc.2), and a ``diode_2`` has no
poly and no npc layer.

The release run went on in the same clone, updated to commit 7bc7cf9,
with ``make signoff NUM_THREADS=8`` at 14:43 UTC. Its stages to the tree,
built from the empty build folder at commit ce7cb4b, were kept, since none
of their inputs had changed; every later stage was built anew.

Third try: the diodes after the repair
--------------------------------------

The third form (commit 7bc7cf9) ran in the release clone from 14:43 UTC:

.. list-table:: Global route stage, commit 7bc7cf9, 8 threads
   :header-rows: 1

   * - step
     - result
   * - first route
     - no overflow; -1.418 ns, TNS -86.5 ns
   * - repair on placement parasitics
     - 32 slew violations, 8 buffers in 32 nets, 15 cells resized
   * - final route from scratch
     - no overflow; -2.897 ns, TNS -101.0 ns
   * - slew and capacitance repair on the final routes
     - 427 slew violations; 328 buffers in 447 nets, 336 cells resized
   * - incremental route of the legalized cells
     - no overflow reported; -1.201 ns, TNS -89.0 ns (B5: -1.778 ns)
   * - one round of diodes, 50% margin
     - 2,416 violations; 1,028 jumpers on 896 nets; 1,645 left for
       diodes, 10,506 diodes
   * - ``repair_antennas``'s own route of the diodes' nets
     - one thread in the router's maze stage, still running after 10
       minutes, with no output

This is the state in which B5's route of 4,871 diodes had not ended after
90 minutes, so the run was stopped at 15:32 UTC. The three forms of a diode
round on the final routes each failed, and the release run cannot wait for
a fourth: the stage now puts one round of diodes on the first routes at a
30% margin, as B5 did (B5's final route from scratch routed its 3,496
diodes without overflow), and none on the final routes (commit 1a658e6).
Nets that the final route or the detailed router lay longer than the
margin allows stay open for sign-off's ``antenna`` check. The release run
went on in the same clone, updated to commit 1a658e6, from its global route
at 15:32 UTC.

The release run
---------------

The run of record: ``make signoff NUM_THREADS=8`` in the clone, flow of
commit 1a658e6, stages to the tree from the empty build folder (commit
ce7cb4b, same inputs), global route and every later stage anew.

.. list-table:: Global route stage of the release run, commit 1a658e6, 8 threads, 2,376 s
   :header-rows: 1

   * - step
     - result
   * - first route
     - no overflow after 25 extra passes; -1.418 ns, TNS -86.5 ns
   * - one round of diodes on the first routes, 30% margin
     - 1,808 violations; 627 jumpers on 563 nets; 1,317 left for diodes,
       7,587 diodes
   * - repair on placement parasitics
     - 63 slew and 3 fanout violations, 16 buffers in 67 nets, 42 cells
       resized; 17 setup endpoints, 11 buffers
   * - final route from scratch, with the diodes
     - no overflow; -1.221 ns, TNS -99.2 ns
   * - slew and capacitance repair on the final routes
     - 436 slew and 2 fanout violations; 353 buffers in 455 nets, 328
       cells resized
   * - incremental route of the legalized cells
     - no overflow; -1.201 ns, TNS -90.4 ns; 49% utilization with the
       SRAMs (3,084,280 um2)

The worst paths on the final global routes are no longer the flag pins into
the occupancy registers, which the flag groups took out of the list:

.. code-block:: text

    -1.201  u_channel1.u_sequencer.expect_base[1]_reg -> arr1_stall_reg
    -0.881  committed[15]_reg -> u_merger.grant_after[0]_reg
    -0.796  u_channel1.u_sequencer.input_occupancy[12]_reg -> u_channel1.u_crossbar.select[94]_reg
    -0.657  u_channel0.u_fifo.u_reader.capture_valid[3]_reg -> committed[11]_reg

The occupancy registers' output paths (-0.796 ns) are the side that the
trial on B4's placement showed losing 0.33 ns when the registers moved
beside their pins (runs/backend_fifth_pass.rst).

Detailed route and hand-off views
---------------------------------

Detailed routing ended with 0 violations after 87 minutes on 12 threads
(53,365 violations after the first pass, 1,510 after the fifth, 409 after
the ninth). The router's own antenna check then found 696 nets and 747 pins
over the rule; no round after detailed routing is made by default. Fill and
streaming took 52 s and the back-end step of ``make signoff`` 7,656 s from
its resumption. ``make handoff`` built the 20 views in 267 s and its checks
passed (the LEF check with 1,431 signal pins and the GDS compared; the nine
models loaded with their port budgets, margins in doc/handoff.rst).

Sign-off of the release run
---------------------------

.. list-table:: ``signoff run`` on B6's final database, failing items (from the ``--release`` run)
   :header-rows: 1

   * - check
     - item
     - figure
   * - slack
     - setup, func_high, ss
     - -2.432 ns, 262 of 30,773 endpoints, TNS -119.9 ns
   * - slack
     - setup, func_high, tt
     - -0.022 ns, 1 endpoint
   * - slack
     - setup, func_low, ss
     - -1.234 ns, 23 endpoints (capture_valid into committed)
   * - slack
     - recovery, scan_shift, ss
     - -1.693 ns, 394 of 2,208 endpoints (rst_n into the banks' RESET_B)
   * - slack
     - hold, scan_shift, ss / tt / ff
     - -0.158 / -0.248 / -0.218 ns at scan_in[0] into the first SCD
       pins (2, 4 and 6 endpoints)
   * - electrical
     - slew, every functional mode, ss / tt / ff
     - 1,173 / 69 / 40 pins over 1 ns; worst input_flags[326]_reg/D at
       6.707 ns (ss)
   * - electrical
     - capacitance, ss / tt / ff
     - 9 / 7 / 6 pins; worst the SRAM read data pin dout1[12] of channel
       0 bank 3 at 146.6 fF against 27.56 fF
   * - antenna
     - nets
     - 696 nets; worst ratio 15,560 on met3 on net7986, a scan net into
       three SCD pins of channel 1

The worst setup path, from the sign-off report (func_high, ss)::

    arr0_flags[326] (in)                      11.316
    input252/X (buf_6)          88 fF         11.619
    wire7493/X (buf_16)        851 fF         12.032
    u_channel0.u_sequencer.input_flags[326]_reg/D   slew 6.343   15.376
    data required                                               12.944
    slack                                                       -2.432

One repeater drives 851 fF of wire to the flag's input register: the
register stands far from its pin, and the repair on the final routes left
the net. The next paths are the occupancy registers into the crossbar
selects (-1.235 ns; the side that the flag-group trial showed losing when
the registers moved beside their pins) and capture_valid into committed
(-1.234 ns). Hold in func_high and func_low passes at every corner.

The whole sign-off run of ``make signoff`` (``signoff run`` with
``--record`` on 8 cores, 4,173 s) says::

    SIGNOFF FAIL frostfish_evr (not signed off): 24 passed; failed: drc;
    open: antenna, slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

The DRC found no marker; it failed because the commit's pending list still
held B4's npc.2 row, under which nothing fails (``remove the row``), and the
row is now removed. ``clocks`` passes 35 of 36 items: clock-pin slew at tt
passes everywhere (B4: 31 pins over 150 ps), and the one miss is the port
registers' arrival in scan shift at ss, 1.289 ns from the mean against
1.2 ns (65 of 135 port registers; the earliest, ``time_preset[15]_reg``, at
3.357 ns against a mean of 4.646 ns). Minimum pulse width passes in every
mode and corner (at least 4.151 ns). Bench on B6's synthesized and final
netlists passes (24 of 24), LVS, routing, grid, macros, placement, power
(174.4 mW, 72.5 mW of it in the SRAMs, estimate) and IR drop (0.065%,
estimate) pass.

``make check-clocks`` on the final database (run in a checkout of the same
commit on a copy of the database, before ``make signoff`` reached its own)
passed in every mode at ss, tt and ff:

.. list-table:: Routed clocks of B6 (ns)
   :header-rows: 1

   * - corner
     - core_clk skew / insertion, func_high
     - scan shift insertion
     - link_clk skew / insertion
     - Gray bus skew, func_high / scan shift
   * - ss
     - 0.353 / 2.901
     - 3.123
     - 0.498 / 2.766
     - 1.114 / 1.230
   * - tt
     - 0.261 / 1.698
     - 1.796
     - 0.290 / 1.565
     - 0.616 / 0.685
   * - ff
     - 0.213 / 1.204
     - 1.231
     - 0.207 / 1.086
     - 0.423 / 0.469

B4 routed had core_clk 0.531 / 2.876 ns at ss: the field taps by column
took the skew down by 0.18 ns after routing, as they did after the tree.

``make signoff`` and ``signoff run --release``
----------------------------------------------

.. list-table:: ``make signoff`` summary of the release run (from its last resumption, 15:32 UTC)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - backend
     - PASS
     - 7,656
   * - handoff
     - PASS
     - 267
   * - signoff
     - FAIL (SIGNOFF FAIL, 24 checks pass)
     - 4,173
   * - check-scan
     - PASS (16 chains, at most 760 flops, shift simulation through all)
     - 153
   * - fourstate
     - PASS (400 checks of every control output)
     - 74
   * - check-clocks
     - PASS (every mode at ss, tt and ff; figures above)
     - 904
   * - check-floorplan
     - PASS (46.2% at the floorplan, 49.3% placed and routed)
     - 43

In all, 13,270 s from the last resumption and 18,734 s from the clean
start at 14:01 UTC, which includes the two global-route forms stopped on
the way. The ``--record`` run rewrote runs/signoff.csv with B6's figures.

``signoff run signoff/frostfish_evr.toml --release -j 6`` ran once, on a
copy of the final database, synthesized netlist, GDS and SRAM views in a
checkout of the same commit, beside ``make signoff``'s own run (4,959 s)::

    SIGNOFF FAIL frostfish_evr (not signed off): 24 passed; failed: antenna,
    drc, slack, clocks, electrical, record; not applicable: frozen,
    rebuilt, levels, faults

The release bars allow nothing open, so the pending items fail; drc fails
on the stale npc.2 row as above; and record fails because the figures
recorded in that commit were run B3's (setup -2.103 ns, hold -1.713 ns,
4.353 m of wire against B6's -2.432 ns, -0.248 ns and 4.596 m).

Release 1.0 is the build of commit 1a658e6 made by this run, and it is not
signed off.

What B6 leaves for the next pass
--------------------------------

* Setup at ss, func_high: the flag whose input register stands far from
  its pin (``arr0_flags[326]``, one buf_16 over 851 fF). The flag input
  registers want the same placement as the flag groups, beside their port
  buffers, or a repeater chain that the final routes' repair builds. Then
  the occupancy registers into the crossbar selects (-1.235 ns) and
  capture_valid into committed in func_low (-1.234 ns).
* Recovery in scan shift (-1.693 ns, B4 -3.849 ns): the core reset net's
  buffers in series want a balanced tree.
* Scan shift hold at ``scan_in[0]`` (0.158 to 0.248 ns): a delay cell at
  the first SCD pins in every chain that starts at a scan port.
* Antennas: 696 nets. A diode round on the final routes that finishes, or
  a round after detailed routing in the ECO stage with the router's
  incremental mode.
* Port-register arrival in scan shift (1.289 against 1.2 ns): read the
  early registers' trees.
* Capacitance on the SRAM read data pins (up to 146.6 fF against
  27.56 fF): a buffer beside each read data pin, as the SRAM inputs have.

Back end, fifth pass
====================

Run B5 took the frozen RTL (commit 2ef5425) through the flow once more. It
went after the cause that run B4's sign-off pointed to: nothing repaired the
final global routes, so the flag nets that the final route laid long broke
setup and slew. Timing in the flow's sessions is at
ss_100C_1v60 in func_high unless it says otherwise. Figures that involve an
SRAM rest on its typical view and are estimates.

B5 was begun as the release run, ``make signoff NUM_THREADS=8`` in a clean
clone with an empty build folder. That run stopped in its global route (see
below), and B5 was carried on in the working build, whose stages up to the
tree are bit for bit those of the clean clone.

Clock-pin slew in B4's routed database
--------------------------------------

Clock-pin slew at tt was read from B4's first routed database and its
extraction (OpenSTA, tt Liberty, func_high): 32 clock pins over
150 ps. All but one hang on four leaf nets of the SRAM field's taps, which
clock the banks' write registers (``write_data``, ``write_address``,
``write_select_n``) of banks 2 and 3 of each channel::

    clknet_1_1_0_core_clk_tap_field_west_2_net  10 loads, x 1,322 to 1,847 um  worst 421 ps
    clknet_1_0_0_core_clk_tap_field_west_2_net   8 loads, x   387 to 1,274 um  worst 281 ps
    clknet_1_1_0_core_clk_tap_field_east_0_net   7 loads, x 2,278 to 3,318 um  worst 255 ps
    clknet_1_0_0_core_clk_tap_field_east_0_net                                  worst 192 ps

These registers sit at the write pins of their SRAMs, spread over 500 to
1,000 um along the field, and each of these leaf nets has a single clkbuf_16
driving all of them (the worst one stands at x 1,131 um, y 1,263 um, left of
and above its loads). The remaining pin
is the scan clock gate's own clock input, which the check does not count.
The fix belongs in the tree: a field tap for each SRAM's write registers,
or a buffer distance on the tree's long leaf wires. It was not made in B5,
whose tree is B4's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - reason
   * - global route
     - slew and capacitance repaired on the final global routes' own
       parasitics, followed by legalization inside an incremental route
       (setup repair there was tried and left out, see below)
     - B4 repaired only on placement parasitics before its final route:
       -6.564 ns and 2,850 slew misses at sign-off, on nets that the final
       route made long
   * - global route
     - a round of diodes on the final routes at a 50% ratio margin, after
       that repair
     - B4's diodes were placed for the first routes only; 491 nets broke the
       rule after detailed routing
   * - global route
     - the trunk guides are moved last, after every route
     - no later incremental route may undo them
   * - detailed route
     - at most one antenna round (``ROUTE_ANTENNA_ROUNDS``)
     - each round routes every net again from its guide: B4's first round
       started from 38,290 violations and had 2 left after 113 minutes
   * - global route, detailed route, ECO
     - ``and2_0`` padded by a site on each side, as ``conb_1`` is
     - B4's two npc.2 markers were an ``o21ai_0`` abutting an ``and2_0``
   * - ``make signoff``
     - the sign-off command on 8 cores with ``--record``
     - the full run is the run whose figures are recorded

The clean clone rebuilt synthesis, floorplan, placement, scan and the tree
from commit 057f851 in 22 minutes (synthesis 86 s, placement 11 min, scan
4 min, tree 5 min). Its ``3_place.odb`` and ``4_cts.odb`` have the same
SHA-1 as the working build's B4 databases (46bfc755..., 40f656be...): the
flow repeats exactly at pinned thread counts, and its first global route gave
B4's figures again (27 extra passes, -2.245 ns, 3,496 diodes).

Three forms of the repair that failed
-------------------------------------

The first form opened the incremental route before the repair, as the stock
flow does. Slew and capacitance repair went through (311 buffers in 434
nets, 329 cells resized; -3.107 ns before, -1.666 ns after), and setup repair
stopped at its first move::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (240, 29) usage=65535 limit=3000

An edge usage of 65535 is a count that ran below zero. The form that run B3
used, with the incremental route opened only around legalization after each
repair, went into the stage next (commit d692c23). The clean clone's run was stopped
in its global route, updated to that commit and started again with ``make
signoff``, which kept its stages up to the tree, since their inputs had not
changed.

In that second form the incremental routes took the time. The one after slew
and capacitance repair (legalization of 311 new buffers) ran 22 minutes in the router's maze stage on one thread. Setup repair
then took the worst path, the flag pins into channel 0's
``input_occupancy[5]``, from -1.778 to -1.106 ns (137 buffers inserted, 37
removed, 205 cells sized up, 63 pin swaps; RSZ-0062, six endpoints left),
and the incremental route after its legalization ended after 27 minutes
with::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

That ended the clean clone's ``make signoff`` at its back-end step (4,865 s).
The third form (commit 17bd534) followed each repair with legalization and
a global route from scratch, which had converged on every netlist of B4 and
B5 in about six minutes. After the slew and capacitance repair it ended with
GRT-0116 (global routing finished with congestion) within ten minutes.

The stage as run for B5 (commit 63b6814) keeps the part that worked: slew
and capacitance repair on the final routes with the incremental route of
the legalized cells, and no setup repair on those routes.

Global route of B5
------------------

.. list-table:: Global route stage of B5 (commit 63b6814, 8 threads)
   :header-rows: 1

   * - step
     - result
   * - first route
     - no overflow, 27 extra passes; -2.245 ns, TNS -98.7 ns (as B4)
   * - one round of diodes on the first routes
     - 1,328 nets, 484 jumpers on 407 nets, 3,496 diodes (as B4)
   * - repair on placement parasitics
     - 13 buffers, 42 cells resized; 6 buffers, 10 cells sized up for setup
   * - final route from scratch
     - no overflow; -3.107 ns, TNS -129.0 ns; 2,163 slew and capacitance
       lines in the violator report
   * - slew and capacitance repair on the final routes
     - 418 slew and 63 capacitance violations found; 311 buffers in 434
       nets, 329 cells resized (+0.2% area)
   * - incremental route of the legalized cells
     - no overflow, 22 minutes; -1.778 ns, TNS -115.3 ns
   * - diodes on the final routes, 50% margin
     - 1,552 nets; 750 jumpers on 621 nets, 4,871 diodes

Detailed route and sign-off of B5
---------------------------------

When this record was written, B5's global route was still routing in the
diodes of the final routes: after the legalization of 4,871 diodes, the
router's incremental route had run for over an hour in its maze stage on one
thread. B5's detailed route and sign-off are not in this record, and the
latest sign-off figures remain B4's.

Flag groups beside their pins (trial)
------------------------------------

A step in the placement stage (``flow/place.tcl``, after the port buffers are
moved to their pins) now finds each of the 80 group-occupancy registers of
the two sequencers and the gates that feed only it, back to the flag port
buffers, and moves them beside the middle of the group's port buffers,
``FLAG_GROUP_RISE`` (10 um) above them, before legalization: 80 registers
and 500 gates. It was tried on B4's global-placement database (identical to
B5's) in a scratch folder with 3 threads, and each placed database was
given one global route with ideal clocks (no tree) to compare the two sides
of the register. A second form moved the gates only and left the register
where placement put it.

.. list-table:: Worst setup slack at ss, func_high, ideal clocks (ns)
   :header-rows: 1

   * - placement
     - into ``input_occupancy``, placed
     - from ``input_occupancy``, placed
     - into, global route
     - from, global route
     - block WNS / TNS, global route
   * - as in B4 and B5
     - +0.030
     - +0.189
     - -0.209
     - -0.430
     - -1.324 / -91.7
   * - gates and register beside the pins
     - +0.943
     - -0.140
     - +0.909
     - -0.761
     - -1.324 / -100.4
   * - gates only beside the pins
     - -0.278
     - +0.160
     - -0.464
     - -0.493
     - -1.324 / -99.7

With the register beside its pins the flag paths gain 1.1 ns on the trial
route, and the register's output paths, which have the whole cycle for
the encoder's logic, lose 0.33 ns; the block's worst path lies elsewhere
(-1.324 ns in both). With the gates alone, the last gate of each cone
drives the long wire and the flag paths get worse. The first form went into the
flow together with this section; it has not yet been through the tree, the
repair after it or detailed routing, and B5 was placed without it.

What B5 leaves for the next pass
--------------------------------

* The flag paths into the occupancy registers. Repair of slew and
  capacitance on the final routes took them from -3.107 to -1.778 ns (the
  block's worst path before and after), and the setup repair that took them to
  -1.106 ns could not be routed again. The cause is the placement of each
  group's 16-input OR: its first gate stands by the pins and the rest near
  the register and the encoder. The next pass runs with the flag groups
  beside their pins (above) and measures them through routing.
* Clock-pin slew at tt: a tap of its own for each SRAM's write registers, or
  repeaters on the field taps' long leaf wires (see above).
* Recovery in scan shift (rst_n into the banks' RESET_B pins within its
  10 ns bound). Read on B4's placed database in scan shift at ss: +0.850 ns,
  of which 2.08 ns from the pin to the test multiplexer and 6.88 ns in a
  chain of twelve buf_16 in series that placement's slew repair built on
  the core reset net (2,208 RESET_B and SET_B pins in the block). Routed,
  the pin-to-multiplexer part grew to 6.33 ns (a 3.36 ns stage on a long
  wire), which B5's slew repair on the final routes is meant to remove; the
  chain wants a balanced buffer tree in its place (about three levels).
* Antennas: diodes on the final routes cost an incremental route of their
  own after legalization (over an hour for 4,871 diodes in B5), and a round
  after detailed routing costs a whole detailed route. Fewer long nets into
  the rule, or a cheaper way to add the diodes, is needed.
* ``make signoff`` from a clean clone: about 22 minutes to the tree, well
  over two hours of global route in the form of commit 63b6814, 80 to 115
  minutes of detailed route, and about 95 minutes of sign-off with 4 cores
  in run B4; it has not yet run to its end in one session.

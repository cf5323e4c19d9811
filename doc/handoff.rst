Hand-off views
==============

The chip level takes ``frostfish_evr`` as a hard block. It gets the layout,
an abstract to place and route against, a timing model for every mode and
corner, the netlists with their parasitics, and the constraints of each
mode. ``make handoff`` writes all of them from the final database
(``6_final.odb`` and ``6_final.gds``) into ``build/frostfish_evr/handoff/``,
checks the abstract and the models, and lists the views in a manifest.
``make signoff`` builds them as part of the full run. None of the views is
committed.

The margins at the pins below come from run B14's views, the build of
release 1.1: ``make signoff`` of commit 8b05550 in a clean clone with an
empty build folder, whose hand-off step built every view below from its
final database in 99 s. The clock tree paths and the sizes come from run B3,
the routed database of commit a806d23's flow. No run is signed off, and every
figure that rests on the SRAMs' typical-only timing view is an estimate.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``frostfish_evr.gds``
     - layout with fill cells, a copy of the flow's stream with the kit's cell
       and SRAM layouts merged in
   * - ``frostfish_evr.lef``
     - abstract: outline, pins with their antenna areas, and an obstruction
       over the whole block on every layer it uses
   * - ``frostfish_evr.v``
     - netlist, tap, fill and antenna diode cells included
   * - ``frostfish_evr_pwr.v``
     - the same netlist with ``VPWR`` and ``VGND`` connected, for LVS
   * - ``frostfish_evr.def``
     - placed and routed design
   * - ``frostfish_evr_<corner>.spef``
     - parasitics of every net at the corner, three files
   * - ``frostfish_evr_<mode>.sdc``
     - the block's constraints in one mode, three files
   * - ``frostfish_evr_<mode>_<corner>.lib``
     - timing model, nine files for the modes ``func_high``, ``func_low`` and
       ``scan_shift`` at the corners below
   * - ``README.txt``
     - manifest with the source database, commit and size of every file

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM
     - extraction rules
   * - slow
     - ``ss_100C_1v60``
     - ``TT_1p8V_25C``
     - kit's OpenRCX rules, maximum
   * - typical
     - ``tt_025C_1v80``
     - ``TT_1p8V_25C``
     - kit's OpenRCX rules, nominal
   * - fast
     - ``ff_n40C_1v95``
     - ``TT_1p8V_25C``
     - kit's OpenRCX rules, minimum

How they are made
-----------------

Every view comes from an OpenROAD session of its own on one thread, and
``make -j4 handoff`` runs four at once:

* one session writes the abstract, both netlists and the DEF;
* three extract the routed database, one corner each;
* nine write the timing models, each with only its corner's libraries and
  SPEF loaded. With several corners in one session the fast model got the
  slow corner's clock-to-output and hid hold misses at the top;
* three write the constraints of each mode.

On run B3 the whole target took 5 min 14 s and 5 min 37 s in two runs with
``-j4`` and ``HANDOFF_THREADS=1``, both checks included (about 30 s). A
session took 35 to 40 s (layout), 45 to 50 s (an extraction), 66 to 91 s (a
model) and 68 to 88 s (the constraints of a mode).

``write_abstract_lef -bloat_occupied_layers`` writes the abstract without
antenna data, so the session adds to each signal pin the gate and diffusion
areas of the kit cells on its net inside the block. Those are the port
buffer and, on ``fast_clk``, ``ref_clk`` and ``scan_clk``, antenna diodes.

The target fails when any session fails, when an expected file is missing
or empty, and when either check fails; the manifest is written only after
that. ``make handoff HANDOFF_STAGE=4_cts`` hands off an earlier stage for a
top that starts before the block is routed. It writes everything but the
GDS, its SPEF is the estimate from placement, and the abstract is checked
without a GDS. On run B3's clock-tree database that took 3 min 17 s.

Constraints of each mode
------------------------

Each ``frostfish_evr_<mode>.sdc`` is the block's own SDC as the flow reads
it after the tree, written out by OpenSTA with the mode fixed and every
pattern expanded, for the block as the current design. The block's SDC
measures the mean clock arrival at the port registers through the sign-off
command's helper; the written file names instead the register nearest that
mean, chosen on the typical extraction, as each budget's reference pin, so
it reads without the command. Read with ``frostfish_evr.v``, which has no
supply ports, it warns twice about the port loads on ``VPWR`` and ``VGND``.

.. list-table::
   :header-rows: 1

   * - group
     - contents
   * - clocks
     - the five source clocks on their pins in every mode, with the plan's
       periods and uncertainties, propagated
   * - core_clk selection
     - core_clk generated on the selection's OR gate from ``fast_clk``
       (``func_high``), ``ref_clk`` (``func_low``) or ``scan_clk``
       (``scan_shift``); ``arr_clk`` generated from it on its pin
   * - mode pins
     - ``test_mode`` and ``scan_en`` held at 0, or at 1 in ``scan_shift``
   * - array budgets
     - inputs 6.0 ns after ``arr_clk`` at its pin, outputs 4.4 ns before it
   * - other budgets
     - ``csi_pull`` 4.3 ns and ``csi_*`` outputs 5.3 ns, ring pins 45 ns, scan
       ports 10 ns in ``scan_shift``, from the reference register of their
       clock
   * - drivers and loads
     - ``sky130_fd_sc_hd__buf_4`` on every input, 10 fF on every port
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAM
   * - slew
     - 1.0 ns on the whole design

The block's own exceptions are these, each with its reason in the SDC:

* In ``scan_shift`` the link and ring domains run on scan_clk. The CSI-2
  port keeps its budgets there, and the ring pins take the scan ports'
  10 ns, since 45 ns would not fit a 40 ns cycle.
* Outside ``scan_shift`` each scan port is a plain pin of its own chain's
  domain (chains 0 to 12 core_clk, 13 link_clk, 14 ref_clk, 15 ring_clk),
  timed with 1 ns outside the block, so that no crossing to scan_clk is made
  up for a path that carries nothing in use.
* The three reset pins have no clock: each is bounded by a 10 ns maximum
  delay without clock latency, and its hold is not checked, because
  assertion is asynchronous and release passes a synchronizer.
* Every crossing ends on the first stage of a synchronizer, or on data held
  stable behind one, and is bounded by 10 ns from its source clock without
  clock latency, with no hold check. The timestamp's Gray bus is bounded by
  2 ns, which also holds its bit-to-bit skew within 2 ns. The crossings are
  the core_clk selection's handshake between the core, fast_clk and ref_clk
  sides; the timestamp's count, busy flag, preset request, value and
  acknowledge; the CONTROL snapshot's request, status, acknowledge and copy;
  and, for each channel's FIFO, the commit toggle, held pointer, read beat
  count and acknowledge. Each reset bridge adds its live and ready flags and
  the catchers' reset pins, in both directions.
* In ``func_low`` core_clk and ref_clk share a source, so the crossings
  between them lie inside one clock. The hold exception there rests on levels
  held for many cycles, on the two-flop synchronizers and, for the Gray count,
  on the assertion in ``evr_timestamp``.

With the timing models none of these is needed at the top: the arcs already
hold the block's side of every path. The top defines its clocks at its own
sources, sets the mode pins, and times the neighbours against the budgets
as the model check below does.

The timing models
-----------------

Each model holds:

* the block's area and the capacitance of every pin;
* setup and hold arcs from each data input to the clock pin of its capturing
  domain, as scalars;
* clock-to-output arcs on every registered output, as tables over the output
  load;
* the minimum and maximum clock tree path from each clock pin, which is the
  insertion delay that the top balances against.

The arcs are measured with propagated clocks on the corner's extraction.
Three points differ from the block's own constraints:

* core_clk and arr_clk are defined inside the block, and a Liberty arc can
  only refer to a pin of the cell. The model sessions delete both clocks and
  cut the clock gates of the two sources that the mode does not use, so that
  the core domain's arcs refer to the source pin of the mode.
* No driving cell, port delay or port load is applied. A driving cell on a
  clock pin would add its delay to every arc on top of the driver that the
  top places, and the tool replaces port delays with its own arrivals.
* The SDC's derates are not in the arcs, because ``write_timing_model`` sets
  them aside. The top applies its own derate to the block's cell.

.. list-table::
   :header-rows: 1

   * - mode
     - clock pin of the core domain and of ``arr_*``
     - other clock pins with arcs
   * - ``func_high``
     - ``fast_clk``
     - ``link_clk``, ``ring_clk``, ``ref_clk`` (its scan chain and reset)
   * - ``func_low``
     - ``ref_clk``
     - ``link_clk``, ``ring_clk``, ``fast_clk`` (its reset)
   * - ``scan_shift``
     - ``scan_clk``
     - ``fast_clk`` and ``ref_clk`` (the selection's own flops)

.. list-table:: Clock tree paths of the models, run B3 (ns, shortest / longest)
   :header-rows: 1

   * - clock pin
     - ``func_high``, slow
     - ``func_high``, fast
     - ``func_low``, slow
     - ``scan_shift``, slow
   * - ``fast_clk``
     - 1.665 / 6.144
     - 0.610 / 2.275
     - 1.665 / 1.667
     - 1.665 / 1.667
   * - ``ref_clk``
     - 2.753 / 3.595
     - 0.975 / 1.282
     - 2.753 / 7.320
     - 2.753 / 2.754
   * - ``link_clk``
     - 2.104 / 3.497
     - 0.781 / 1.397
     - 2.104 / 3.497
     -
   * - ``ring_clk``
     - 2.626 / 2.669
     - 0.928 / 0.944
     - 2.626 / 2.669
     -
   * - ``scan_clk``
     -
     -
     -
     - 2.531 / 6.262

The shortest path of ``fast_clk`` and ``ref_clk`` reaches the selection's
own flops on the raw clock, not the core_clk tree.

The top defines ``arr_clk`` as a clock at the block's ``arr_clk`` pin and
times the array against it, as the block does. The rising_edge arc from the
source pin to ``arr_clk`` gives its latency (``cell_rise``). OpenSTA does
not carry a generated clock's latency through a model arc, so the latency
must be set on the clock. The falling_edge arc's ``cell_rise`` has no path
behind it: the tool writes minus the falling edge's time there (-5.56 ns
for ``fast_clk``), and the top must not use it.

Checks
------

Abstract
~~~~~~~~

``flow/handoff_check_lef.py`` compares the abstract with the RTL's ports,
the pin plan (the edges of the interface specification, met2 on the south
and north edges, met3 on the west and east, and the north order of
``flow/north_pin_order.txt``) and the GDS's pin shapes and labels. Every
port must have exactly one pin with one shape, on its edge and layer and
inside the die, with its direction and antenna area; the north pins must
follow the order file; ``VPWR`` and ``VGND`` must lie on met5 alone and
reach both the west and east edges; met1 to met4 must be obstructed over the
whole core; and the GDS outline, pin shapes and labels must match. It prints
``LEF CHECK PASS`` or ``FAIL`` with each problem, and exits non-zero on a
fail.

On run B3 it passes: 1,431 signal pins against 1,431 RTL port bits, the 67
north pins in order, both supplies, die 3,715.42 x 1,713.60 um, GDS
compared. A copy of the abstract without ``csi_valid`` failed with four
problems (the port without a pin, the north order and count, and the GDS
label without a pin), and one with ``ring_rst_n`` moved to the west edge
failed with three (not on the east edge, no such pin shape in the GDS, the
label outside the pin).

Models
~~~~~~

``flow/handoff_check_models.tcl`` reads each model into OpenSTA in a
session of its own, places the block as the only instance of a small top
with every signal pin on a port, and applies the plan's clocks at the
block's pins and the specification's port budgets against a virtual clock
for each neighbour:

* The array budgets (inputs 6.0 ns after ``arr_clk``, outputs required
  4.4 ns before it) count from ``arr_clk`` at its pin, whose latency is the
  model's own arc from the mode's source clock.
* The other budgets (``csi_pull`` 4.3 ns after link_clk, ``csi_*`` outputs
  5.3 ns before it, ring pins 45 ns each way, and in ``scan_shift`` scan
  ports 10 ns and ring pins 10 ns at scan_clk) count from the mean clock
  arrival at the port registers. The model does not hold that arrival, so
  the check takes the midpoint of the model's shortest and longest clock tree
  path of that pin.
* Outside ``scan_shift`` the scan ports carry nothing in use and are not
  checked.

It reports the worst setup and hold margin of each interface and of the
model, and fails when a model is missing or cannot be read, or when a
budgeted pin has no setup or no hold check. It reports negative margins
without failing on them.

.. list-table:: Worst margins at the pins, run B14 (not signed off; estimates)
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - at
     - hold (ns)
     - at
   * - ``func_high``
     - slow
     - 1.005
     - ``arr1_flags[434]``
     - 0.529
     - ``arr0_seg_valid``
   * - ``func_high``
     - typical
     - 2.989
     - ``arr1_flags[376]``
     - 0.248
     - ``arr0_seg_valid``
   * - ``func_high``
     - fast
     - 3.692
     - ``arr1_flags[376]``
     - 0.128
     - ``arr0_seg_valid``
   * - ``func_low``
     - slow
     - 2.667
     - ``csi_data[57]``
     - 0.529
     - ``arr0_seg_valid``
   * - ``func_low``
     - typical
     - 3.824
     - ``csi_data[57]``
     - 0.248
     - ``arr0_seg_valid``
   * - ``func_low``
     - fast
     - 4.281
     - ``csi_data[57]``
     - 0.128
     - ``arr0_seg_valid``
   * - ``scan_shift``
     - slow
     - 21.733
     - ``scan_out[10]``
     - 0.363
     - ``csi_pull``
   * - ``scan_shift``
     - typical
     - 24.965
     - ``scan_out[10]``
     - 0.177
     - ``csi_pull``
   * - ``scan_shift``
     - fast
     - 26.338
     - ``scan_out[10]``
     - 0.074
     - ``csi_pull``

.. list-table:: Worst margin of each interface over the nine models, run B14 (ns)
   :header-rows: 1

   * - interface
     - setup
     - model
     - hold
     - model
   * - array inputs
     - 1.005
     - ``func_high``, slow
     - 0.128
     - ``func_high``, fast
   * - array outputs
     - 4.619
     - ``func_high``, slow
     - 0.412
     - ``func_high``, fast
   * - ``csi_pull``
     - 4.897
     - ``func_high``, slow
     - 0.074
     - ``scan_shift``, fast
   * - ``csi_*`` outputs
     - 2.667
     - ``func_high``, slow
     - 0.434
     - ``func_high``, fast
   * - ring inputs
     - 24.130
     - ``scan_shift``, slow
     - 0.441
     - ``func_high``, fast
   * - ring outputs
     - 25.583
     - ``scan_shift``, slow
     - 0.959
     - ``scan_shift``, fast
   * - ``scan_in``
     - 26.305
     - ``scan_shift``, slow
     - 0.107
     - ``scan_shift``, fast
   * - ``scan_out``
     - 21.733
     - ``scan_shift``, slow
     - 1.073
     - ``scan_shift``, fast

On run B14 every pin of the nine models has setup and hold margin. The
array inputs, which missed by 2.062 ns at the slow corner in B6, now pass
with 1.005 ns at ``arr1_flags[434]``: the flag groups' OR stands beside
the pins and its output goes to the occupancy register beside the encoder.
The smallest hold margin is 0.074 ns at ``csi_pull`` in scan shift at the
fast corner, and ``scan_in`` now holds 0.107 ns (B6: -0.108 ns at the
typical corner). The LEF check passed on B14's views (1,431 signal pins,
1,431 RTL port bits, 67 in the north order file, GDS compared). The check
was seen to fail on a truncated model, on a file that is not Liberty and on
missing models.

What the views leave out
------------------------

* The models have no power, noise or pulse-width data. ``VPWR`` and ``VGND``
  appear in them as input pins without arcs.
* The bounds on the clock-domain crossings lie inside the block and shape no
  arc. They are signed off on the block.
* The abstract has no metal areas for the block's own wires from the pins
  to their buffers. Those wires passed the block's antenna check.
* The abstract covers met5 as well, so the chip grid joins the block at its
  met5 supply pins on the west and east edges and runs no strap across it.

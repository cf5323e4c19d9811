Hand-off views
==============

The chip level takes ``frostfish_evr`` as a hard block. It gets the layout,
an abstract to place and route against, a timing model for every mode and
corner, the netlists with their parasitics, and the constraints of its three
modes. ``make handoff`` writes all of them from the final database
(``6_final.odb`` and ``6_final.gds``) into ``build/frostfish_evr/handoff/``.
``make signoff`` builds them as part of the full run.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``frostfish_evr.gds``
     - layout, a copy of the flow's stream with the kit's cell and SRAM
       layouts merged in
   * - ``frostfish_evr.lef``
     - abstract: size, pins, and an obstruction over the whole block on every
       layer it uses
   * - ``frostfish_evr.v``
     - netlist, tap, fill and antenna diode cells included
   * - ``frostfish_evr_pwr.v``
     - the same netlist with ``VPWR`` and ``VGND`` connected, for LVS
   * - ``frostfish_evr.def``
     - placed and routed design
   * - ``frostfish_evr.spef``
     - parasitics of every net from the flow's own extraction
   * - ``frostfish_evr.sdc``
     - the block's constraints for all three modes
   * - ``frostfish_evr_<mode>_<corner>.lib``
     - timing model, nine files for the modes ``func_high``, ``func_low`` and
       ``scan_shift`` at the corners below
   * - ``README.txt``
     - manifest with the source database, commit and size of every file,
       written by make

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM
   * - slow
     - ``ss_100C_1v60``
     - ``TT_1p8V_25C``
   * - typical
     - ``tt_025C_1v80``
     - ``TT_1p8V_25C``
   * - fast
     - ``ff_n40C_1v95``
     - ``TT_1p8V_25C``

The SDC is ``constraints/frostfish_evr.sdc`` as committed, with two comment
lines added at the top. It takes the mode from the environment variable
``SIGNOFF_MODE``, else from the Tcl variable ``mode``, else ``func_high``.
The clocks are propagated only when ``clock_tree_built`` is set to 1 before it
is read. It sources the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``,
so it can only be read where that command is installed.

How they are made
-----------------

One OpenROAD session writes the corner-free views: the abstract with
``write_abstract_lef -bloat_occupied_layers``, both netlists with
``write_verilog``, and the DEF. The SPEF is the extraction that the flow keeps
beside the routed database (OpenRCX with the platform's ``rcx_patterns.rules``,
one nominal corner). It is not sign-off's extraction, which uses the kit's
rules with maximum RC at the slow corner and minimum RC at the fast one. The
slack that sign-off reports rests on its own extraction, not on this file.
A routed stage without the flow's extraction stops the target, since an
extraction that finds no wires writes no SPEF and only reports it.

Each timing model has its own session with only that corner's libraries
loaded. With several corners loaded in one session, a fast model gets the
slow corner's clock-to-output and hides hold misses at the top. A session
reads the database, the SDC in its mode with ``clock_tree_built`` set, and the
SPEF, and then runs ``write_timing_model`` with library and cell name
``frostfish_evr``. The nine sessions run after the corner-free one, since they
read the extraction that it leaves beside the database. Each runs on one
thread, and ``make -j4 handoff`` runs four at once.

The target fails when any session fails, and when any expected file is
missing or empty at the end. ``make handoff HANDOFF_STAGE=4_cts`` hands off an
earlier stage for a top that starts before the block is routed. It writes
everything but the GDS, and its SPEF is then the flow's estimate from
placement.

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

The arcs are measured with propagated clocks on the extracted parasitics.
Every arc whose path passes through an SRAM is an estimate, because the macro
has a typical view only and the same view is used at all three corners.

Three points differ from the block's own constraints:

* core_clk and arr_clk are defined inside the block, on the clock
  multiplexer's output and on the forwarding pin, and a Liberty arc can only
  refer to a pin of the cell. The model sessions delete both clocks and cut
  the clock gates of the two sources that the mode does not use, so that the
  core domain's arcs refer to the source pin of the mode.
* No driving cell, port delay or port load is applied. A driving cell on a
  clock pin would add its delay to every arc on top of the driver that the top
  places, and the tool replaces port delays with its own arrivals.
* The SDC's derates (5% on cells and nets, 10% on the SRAM) are not in the
  arcs, because ``write_timing_model`` sets them aside. The top applies its
  own derate to the block's cell.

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
     - ``fast_clk`` (its reset)

The top defines arr_clk again as a generated clock on the block's
``arr_clk`` pin and times the array against it, as the block does. The
rising_edge arc from the source pin to ``arr_clk`` gives its latency
(``cell_rise``). The falling_edge arc's ``cell_rise`` has no path behind it.
The tool writes minus the falling edge's time there (-5.55 ns for
``fast_clk``), and the top must not use it.

What the views leave out
------------------------

* The models have no power, noise or pulse-width data. ``VPWR`` and ``VGND``
  appear in them as input pins without arcs.
* The bounds on the clock-domain crossings lie inside the block and shape no
  arc. They are signed off on the block.
* The abstract has no antenna areas on its pins, so the top's antenna check
  does not see the gates behind the block's inputs. The top must add the
  gate areas in its own copy of the LEF or protect those nets itself.
* The abstract covers met5 as well, so the chip grid joins the block at its
  met5 supply pins on the west and east edges and runs no strap across it.

Status
------

No routed database exists yet, so the views have not been written from
``6_final`` and no GDS or extracted SPEF has been handed off. The target has
been run on the placed and clock-tree databases of a test build
(``HANDOFF_STAGE=3_place`` and ``4_cts``). All fifteen views of such a stage
were written in two to three minutes with four sessions at once, and the nine
models read back into OpenSTA. The target was seen to fail on a missing
database, on constraints that stop the timing sessions, on an empty model
file, and on an unrouted database under a routed stage's name, which has no
extraction.

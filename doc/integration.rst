Integration notes
=================

These notes are for the owner of the chip level that instantiates
``frostfish_evr``.
The ports, protocols and registers are specified in the interface
specification, and the floorplan and clocking in the plan.

Placement and pins
------------------

The block is a rectangle of about 3,715 x 1,714 um with its long edges south
and north.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``arr_clk``, both channels' flags, segment valid, row request, row
       address and stall; channel 0 in the west half, channel 1 in the east
   * - north
     - ``csi_data``, ``csi_valid``, ``csi_pull`` and ``link_rst_n``, in the
       order of ``flow/north_pin_order.txt``, which is the CSI-2 controller's
   * - west
     - ``fast_clk``, ``ref_clk``, ``link_clk`` (at the height of the north
       band), ``ring_clk``, ``scan_clk``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``

Signal pins are on met2 and met3, and the block routes signals on met1 to met4
only. Its own supply straps run on met5 at a 27.2 um pitch over the whole
block, so the chip routes nothing across it on met5.
The supplies ``VPWR`` and ``VGND`` are met5 pins on the west and east edges.
The block's share of static drop is the whole 2% per rail, so the chip grid
must hold its own drop to the pins apart from this budget.

Clocks and modes
----------------

``constraints/frostfish_evr.sdc`` serves all three modes and takes the mode
from the environment variable ``SIGNOFF_MODE`` (``func_high``, ``func_low`` or
``scan_shift``).
core_clk is generated inside the block, and ``arr_clk`` is core_clk forwarded
to the array, so the array's ports must be timed against ``arr_clk`` at the
pin.
fast_clk may be stopped only while STATUS shows low rate with ``pending``
clear, and must run again before high rate is written.

Obligations of the neighbours
-----------------------------

* The array stops sending segments three cycles after it samples stall, and
  after ``rst_n`` it sends the rest of an interrupted row without gaps.
  ``rst_n`` must not reset the array.
* The CSI-2 controller pulls one beat at a time and takes the beat exactly five
  link cycles after each pull.
* The ring master addresses this block as node 1.

Views
-----

``make handoff`` writes the GDS, the LEF abstract, a Liberty model for each
mode and corner, the netlists, DEF, SPEF and the SDC from the routed database
into ``build/frostfish_evr/handoff/``. The hand-off note (``doc/handoff.rst``)
says what each view holds and leaves out. The abstract covers met5 over the
whole block, whose power straps run there.

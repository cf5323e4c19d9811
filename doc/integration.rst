Integration notes
=================

``frostfish_evr`` is one flat hard block, a rectangle of 3,715.42 x
1,713.60 um with its long edges south and north. The array's two halves
connect on the south edge and the CSI-2 controller on the north edge.
These notes are for the owner of the chip level. The ports, protocols and
registers are specified in the *Frostfish-EVR interface specification*, the
floorplan and clocking in the *Frostfish-EVR implementation plan*, and the
views with their checks in *Hand-off views*.

The figures below come from run B6, the release run, whose final database
the views of release 1.0 are written from, unless they name run B3. It is
not signed off. Figures that rest on the SRAMs' timing or
power are estimates, because the macros have a typical Liberty view only.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer, size
     - pins
   * - south
     - met2, 0.28 x 2.0 um
     - ``arr_clk`` at the centre (x = 1,857.71 um); channel 0's flags in the
       west half and channel 1's in the east, ON and OFF of each column side
       by side; each channel's ``seg_valid``, ``row_req``, ``stall`` and
       ``row_addr`` beside ``arr_clk``
   * - north
     - met2, 0.28 x 2.0 um
     - ``csi_data``, ``csi_valid``, ``csi_pull`` and ``link_rst_n`` in the
       controller's order (below)
   * - west
     - met3, 2.0 x 0.30 um
     - ``fast_clk``, ``ref_clk``, ``scan_clk``, ``ring_clk``, ``rst_n``,
       ``test_mode`` and ``scan_en`` from y = 485.9 to 545.7 um; ``link_clk``
       at y = 1,583.4 um, the height of the north band; ``scan_in`` and
       ``scan_out`` interleaved from y = 37.7 to 453.9 um
   * - east
     - met3, 2.0 x 0.30 um
     - ``ring_rst_n``, ``ring_in_*`` and ``ring_out_*`` from y = 366.2 to
       545.7 um
   * - west and east
     - met5
     - ``VPWR`` and ``VGND``, the end of every power strap

North pin order
~~~~~~~~~~~~~~~

The floorplan reads the order from ``flow/north_pin_order.txt``, one pin a
line from west to east, and spreads the pins at about 10 um pitch around the
centre of the edge, above the merger. A change of order is made in that file
and needs a new floorplan.

.. list-table::
   :header-rows: 1

   * - position from the west
     - pin
     - x of the pin centre (um)
   * - 1 to 64
     - ``csi_data[0]`` to ``csi_data[63]``, in bit order
     - 1,527.89 to 2,157.63
   * - 65
     - ``csi_valid``
     - 2,167.75
   * - 66
     - ``csi_pull``
     - 2,177.87
   * - 67
     - ``link_rst_n``
     - 2,187.53

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source at the top
     - period (ns)
     - in the block
   * - ``fast_clk``
     - sensor PLL
     - 11.111
     - core_clk in high rate; may be stopped in low rate (below)
   * - ``ref_clk``
     - oscillator pad
     - 41.667
     - core_clk in low rate and during ``rst_n``, the microsecond timestamp
   * - ``link_clk``
     - CSI-2 controller
     - 10.667
     - FIFO read sides, merger, ``csi_*``
   * - ``ring_clk``
     - register ring
     - 100
     - ring node
   * - ``scan_clk``
     - test pin
     - 40
     - every register in test mode

fast_clk, ref_clk, link_clk and ring_clk are asynchronous to each other.
``arr_clk`` is core_clk forwarded to the array from a leaf of the core_clk
tree, so its period follows the rate. ref_clk must run whenever the block
works, because it is the reset state of the core_clk selection and the
timestamp counts on it.

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk and ``arr_clk`` from
     - ``test_mode``
     - ``scan_en``
   * - ``func_high``
     - fast_clk
     - 0
     - 0
   * - ``func_low``
     - ref_clk
     - 0
     - 0
   * - ``scan_shift``
     - scan_clk
     - 1
     - 1

Each mode's constraints are handed off as an SDC of their own (*Hand-off
views*, section "Constraints of each mode").

Rate switch
~~~~~~~~~~~

The rate is bit 1 of CONTROL, and the block reports the rate in use in
STATUS bit 0. A switch runs as follows:

#. A ring write of CONTROL sets ``pending`` in STATUS.
#. The core takes a snapshot of CONTROL and holds its next row requests.
#. Once every segment of the rows already requested has arrived in both
   channels, the core_clk selection hands over from one source to the
   other, closing the old gate before it opens the new one. Both clocks must
   run throughout.
#. ``run`` is applied and scanning resumes on the new clock.
#. The next snapshot reports the new rate, and ``pending`` clears with the
   snapshot after that if CONTROL was not written again.

fast_clk may be stopped only while STATUS shows low rate with ``pending``
clear (0x0000 or 0x0004), and must be running before high rate is written.
A high-rate write that is reversed before it takes effect may still switch
to high rate and back, so fast_clk must run until STATUS again shows low
rate with ``pending`` clear. No bound on the time a switch takes is
specified: it waits for the rows in flight, and a full FIFO that the link
does not drain holds it.

Scan
~~~~

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) every register shifts on
scan_clk in 16 chains: chains 0 to 12 hold the core_clk registers, 13 the
link domain, 14 the ref domain and 15 the ring domain, none longer than 760
flops on run B6. ``scan_in`` arrives 10 ns after scan_clk and ``scan_out``
is required 10 ns before it. With ``test_mode`` = 1 and ``scan_en`` = 0 the
block captures on scan_clk, except the flip-flops of the core_clk
multiplexer, which stay on fast_clk and ref_clk. The settings exchange waits
on them, so ref_clk must run in capture. ``test_mode`` and ``scan_en`` are
static within a mode and 0 in both functional modes.

``test_mode`` switches the core_clk gates without a handshake, which can
cut a core_clk pulse, so it should change only while all three resets are
asserted. The testbench enters test mode that way. In test mode each reset
follows its pin without its synchronizer. Scan leaves
arbitrary values in every register, so after test the block needs all three
resets before functional use. The specification states no other entry or
exit sequence, and an exit from test mode has not been simulated.

Resets
------

Every reset is active low, asserted asynchronously and released through a
synchronizer on its own domain's clock, which must be running at release.

.. list-table::
   :header-rows: 1

   * - pin
     - domains
     - a reset of this pin alone
   * - ``rst_n``
     - core_clk and ref_clk
     - stall high and no row request; core_clk returns to ref_clk within four
       ref_clk cycles; the FIFOs empty and the link side sends ``csi_valid``
       low until both sides restart; the timestamp restarts at 0; after
       release the core stays in low rate with ``run`` low until it has
       applied a snapshot of CONTROL, and ignores the array for 16 cycles
       from the third core_clk edge after the release
   * - ``link_rst_n``
     - link_clk
     - ``csi_valid`` low and pulls ignored; the FIFOs empty, and the core
       side keeps scanning; rows requested before the release or shortly
       after it may be discarded (*Frostfish-EVR interface specification*,
       section "Resets")
   * - ``ring_rst_n``
     - ring_clk
     - ring bytes neither taken nor passed; the registers return to their
       reset values, so the core stops at the next row boundary and returns
       to low rate at its next snapshot

No release order is required. Each FIFO and the settings exchange restart
only when both of their sides are out of reset, so the block carries data
once all three resets are released, in any order. The array is not reset by
``rst_n``, and after ``rst_n`` it must send the rest of any interrupted row
without gaps once it sees stall low. A ring packet whose byte 0 is sampled
at the first or second ring_clk edge after the release of ``ring_rst_n`` may
be lost whole, and one that starts at the third edge or later is handled. A
reset within 1 us of a TIME_HIGH write leaves the timestamp undefined until
the next preset.

Power
-----

``VPWR`` and ``VGND`` are met5 pins on the west and east edges. The block's
grid is a mesh of upright met4 and flat met5 straps at a 27.2 um pitch over
the whole block. Each met5 strap is also drawn as a pin along its whole
length, but the chip grid must feed the block only at the strap ends and
must join every strap end on both edges. The block's drop is computed with
its supply at those ends alone, half a strap width in from the die edge.

The static drop allowed from the supply to the cells is 2% per rail (36 mV
at 1.8 V), and the drops of the block and the chip add. The block's own drop
on run B16 is 0.888% at worst (16.0 mV), an estimate with 4 mW per SRAM. The
drop from the chip's supply to the block's strap ends may therefore take up
to 1.11% (20.0 mV). The block draws 176.3 mW at tt on the sustained
workload, of which 72.7 mW in the SRAMs (run B16, an estimate).

Keep-outs
---------

The abstract obstructs the whole outline on li1 and met1 to met5, so no cell,
wire or strap of the chip may enter it. Signals reach the block only at its
pins, and the supply only at the met5 strap ends. Inside, the core lies
10.12 um from the west and east edges and 10.88 um from the south and north
edges, and the SRAMs keep an 8 um halo. No halo outside the outline is
specified for the chip.

Antennas
--------

Every signal pin carries its antenna data in the abstract: each input the
gate area of the port buffer behind it (0.159 to 1.485 um2), and each output
the diffusion area of its driver (0.341 to 3.181 um2). ``fast_clk``,
``ref_clk`` and ``scan_clk`` also have antenna diodes behind them, counted
as diffusion area. The abstract gives no metal area for the block's own wire
from the pin to its buffer. Those wires passed the block's antenna check;
its two open antenna nets lie inside the block, at SRAM inputs.

The array
---------

The array sends on ``arr_clk``: flags and ``seg_valid`` arrive 6.0 ns after
its rising edge at the pin, and ``row_req``, ``row_addr`` and ``stall`` are
required 4.4 ns before it. The block expects the array to:

* queue each requested row and send its four segments in order, segment 0
  holding columns 0 to 319, one per cycle with ``seg_valid`` high, the first
  no earlier than the cycle after the request;
* queue one row beyond the one it is sending, since the block has at most
  two rows outstanding;
* launch a segment at edge ``j`` only if ``stall`` was low at edge ``j - 3``,
  so that it stops three cycles after it sees stall;
* finish, after ``rst_n``, any interrupted row without gaps once stall is
  low, within 12 cycles of the third core_clk edge after the release, at
  which stall falls.

The array may leave gaps of its own. Without stalls and gaps a row takes five
cycles.

The CSI-2 controller
--------------------

The controller pulls one beat at a time with ``csi_pull``, which arrives
4.3 ns after link_clk, at most once a cycle. A pull sampled at edge ``k`` is
answered by one beat valid from just after edge ``k + 5`` to edge ``k + 6``,
with ``csi_valid`` low if no committed word waits. The latency is five link
cycles and never changes. ``csi_data`` and ``csi_valid`` are required 5.3 ns
before link_clk, counted from the mean clock arrival at the block's port
registers, so the controller's clock must be balanced against the block's
insertion delay, which each timing model gives per clock pin.

The register ring
-----------------

The ring master addresses this block as node 1. Ring pins are timed 45 ns
each way on ring_clk.

Trial synthesis and first floorplan
===================================

We synthesized the full RTL at both SLOTS values that divide a segment's 40
group vectors, mapped it to sky130_fd_sc_hd at ss_100C_1v60 (``make synth``,
ABC delay target 8 ns) and sized the core from the result. The RTL was the
work tree on top of commit 4255c1e.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - SLOTS
     - cells
     - cell area (um2)
     - flip-flops
     - sequential share of area
   * - 2
     - 21,673
     - 410,309
     - 10,545
     - 75%
   * - 4
     - 24,939
     - 445,248
     - 10,761
     - 70%

The counts include 97 tie cells and the assignment buffers (96 at SLOTS 2,
168 at SLOTS 4). Both stay well short of the planned 36,000 cells, because
the design is dominated by the skid buffers' 640-bit entries, which do not
grow with SLOTS. SLOTS 4 is the nearer and stays the default. The gap is for
the specification's size to absorb; nothing was added to reach it.

Core size
---------

The floorplan stage replaces every flop except the synchronizer stages and
the clock control's own flops by its mux-D scan twin (192 stay plain) and
inserts 51,198 tap cells, after which the standard cells take 0.605 mm2.

* Core area: (0.605 + 2.276) mm2 / 0.46 = 6.26 mm2, against the 6.25 mm2 that the core was drawn with.
* Core height: south band 553 um, SRAM field 893 um (two rows of 416.54 um
  and a 66 um channel after the top edges are put on the 6.9 um grid), north
  band 239 um, 622 rows of 2.72 um, 1,691.84 um in all.
* Core width: 3,695.18 um, so the core is 2.18:1 with its long edges south
  and north. The die adds 10.12 um at the sides and 10.88 um at the top and
  bottom.
* The SRAM field is 2,912 um wide with 60 um channels between columns, which
  leaves 391 um of standard-cell area beside it on the west and east.
* Utilization at the floorplan is 46.1%, and 47.5% after placement and repair.

Placement
---------

``make place`` at SLOTS 4 (timing-driven global placement and legalization,
electrical repair, setup repair, legalization) on the RTL of commit f80dcbd
(25,040 cells) gave, at ss_100C_1v60 with 5% OCV in func_high:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - core_clk
     - -1.177
     - -18.9
     - 60
   * - link_clk
     - 0.070
     - 0
     - 0
   * - arr_clk, fast_clk, ref_clk, ring_clk
     - 4.41 or better
     - 0
     - 0

Every failing path starts at the sequencer's skid select and ends on the
crossbar's select registers, for example
``u_channel1.u_sequencer.head_from_skid_reg`` to
``u_channel1.u_crossbar.select[49]_reg``:

.. list-table::
   :header-rows: 1

   * - part
     - ns
   * - clock to output
     - 1.48
   * - buffer tree of the select's fanout (8 buffers)
     - 2.53
   * - encoder and crossbar select logic (15 levels, an OR4 of 1.09 ns last)
     - 7.23
   * - setup and uncertainty
     - 1.05

Placement cannot close this: the logic alone nearly fills the period. An
earlier placement of the same pipeline also failed in the Gray to binary
decode of ``time_us`` (an 18-gate XOR chain, -0.88 ns), which the current RTL
no longer shows. Synthesis with an ABC delay target of 6.5 ns in place of
8 ns gave the same 24,939 cells and the same paths, so the target was left at
8 ns.

The first repair used the buffering move as well. It strung 48 buf_1 cells
in series on one sequencer path (-2.90 ns), so the flow now repairs by
sizing, pin swaps, unbuffering and cloning only.

Not run: clock tree, hold repair, and timing in func_low and scan_shift after
placement. In scan_shift the reset pins reach every flop directly, and their
10 ns bound missed by 1.6 ns in one analysis, since the flow repairs
func_high only.

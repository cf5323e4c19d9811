Design review
=============

The plan was reviewed before design work began, by engineers who had no part
in it and saw only the requirements and the plan.
Each worked concrete cases through it: ordinary operation, limits and mode
changes, and the budgets.
A second review of the plan added the cases numbered R1 to R5.
The table keeps every fault that was shown, the fix that went into the plan,
and the test or run that covers it.
Severity is high where data is lost or the block hangs, medium where a
requirement is missed, and low where a figure of the plan was wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The FIFO pointers crossed as Gray buses that can change by more than
       one step a cycle. A commit from 1,023 to 1,026 changes three Gray bits,
       so link_clk may sample anything from 1,020 to 1,027 and read stale or
       unwritten words; a read step from 2 to 4 may be seen as 5, so a full
       FIFO overwrites an unread word.
     - high
     - The commit pointer crosses as a held binary value behind a toggle
       handshake. The read pointer crosses as the Gray code of its beat count,
       which steps at most once a link cycle.
     - FIFO Murphi model (each crossing bit sampled on its own); bench run
       ``fifo_full`` with varied pull rates
   * - 2
     - The stall rose only on a full FIFO. With an empty FIFO and a row of full
       segments the encoder holds segment 0 for ten cycles while five more
       arrive, and the four-entry skid overflows by cycle 8.
     - high
     - The stall comes from a register set from the skid fill, the segments
       in flight and the encoder's remaining cycles; the input register may
       hold a fifth segment.
     - Sequencer Murphi model; skid overflow assertion in
       ``evr_row_sequencer``; bench run ``full_frame``
   * - 3
     - The packer could write SLOTS + 2 = 6 words a cycle into four
       single-write banks, so a frame of full segments built a backlog of 360
       to 720 words.
     - high
     - One header cycle per row, in its row-select cycle, for the header and
       the time-high word; at most four words a cycle; a row with no vector is
       rewound.
     - Bank-write assertion in ``evr_fifo_writer``; bench run ``full_frame``
   * - 4
     - A reset of one FIFO side had no defined outcome. rst_n drops the commit
       pointer from 1,700 to 0 in mid-crossing and the reader can decode any
       value; after link_rst_n the first pull meets the old commit, and a short
       pulse can be missed in low rate.
     - high
     - A side in reset holds a request to the other until that side has
       flushed and acknowledged. Both restart together, and each port stays
       closed until the other side is live.
     - FIFO Murphi model with a reset of either side; bench runs
       ``reset_core`` and ``reset_link``
   * - 5
     - Ring writes were held until a row boundary on a ring without flow
       control. A full row in low rate lasts 1.7 us and a second write comes
       within 300 ns, so a write is lost or changes while the core samples it.
     - high
     - Writes land at once in a ring-domain register file; the core takes a
       snapshot by handshake at a row boundary.
     - Bench run ``ring``
   * - 6
     - fast_clk was left undefined in low rate, and fast_clk and ref_clk in
       scan shift, but the glitch-free multiplexer keeps flip-flops on both raw
       clocks, which were then unclocked.
     - high
     - Every source clock is defined in every mode in which a register sees
       it; the multiplexer's flip-flops stay out of the scan chains.
     - ``signoff run --early`` on the placed database in all three modes
   * - 7
     - The time-high word followed the counter, not the row's own time. A row
       requested at 0x0003_FFFF whose first vector is packed after the wrap got
       time-high 0x0004 with header 0xFFFF, 65.5 ms late.
     - medium
     - One 32-bit sample per row at the row request; a time-high word goes
       ahead of a header whose high half differs from the last committed one.
     - Bench run ``full_frame`` with a wrap inside an active row
   * - 8
     - Pad words written by the packer to even out rows cost bandwidth: rows
       of five words padded to six carry 1,667 words per 1,000 link cycles.
     - medium
     - Only the merger writes a pad, when a grant ends on an odd word.
     - Workload figure ``port_words_per_kcycle``
   * - 9
     - The 7-cycle latency left no stage for waiting in the skid, so behind a
       full segment a segment was written 14 cycles after its pin sample; and
       bank writes cannot be seen at the ports.
     - medium
     - Latency counts from the encoder's load from the skid and is held by an
       RTL assertion in every run; the low-rate timestamp property is an RTL
       assertion too.
     - Assertions in ``evr_row_channel`` and ``evr_timestamp``
   * - 10
     - A plain buffer tree does not meet insertion at ss: core_clk came to
       about 3.9 ns against 3.5, and link_clk to 3.4 against 3.0.
     - medium
     - One gating level for the fast, ref and scan selection at the centre of
       the core_clk sinks, hand-placed inverter trunks, and the link_clk pin and
       test multiplexer at the height of the north band.
     - The project's clock script at ss, tt and ff after the first clock tree
       (not yet run)
   * - 11
     - SLOTS = 3 gives 14 cycles a full segment rather than 13.3, and the cell
       estimate summed to 19,710.
     - low
     - SLOTS is 2 or 4, or 3 only with slots shared across segments; the size
       gap is settled in the plan.
     - Trial synthesis at each SLOTS value, recorded in runs/
   * - 12
     - The core was sized for 0.55 mm2 of cells where the mix gives about
       0.40 mm2, without tap cells, so the first floorplan would start near 43%.
     - low
     - The core comes from the trial synthesis area with taps included.
     - The floorplan check, which holds utilization at the first floorplan
   * - R1
     - After rst_n alone, leftover segments of a row that the reset
       interrupted would be taken as segments 0 and 1 of the new row 0, and
       every later row would stay two segments out.
     - high
     - After rst_n each channel drives stall low, requests no row and discards
       every segment for 16 cycles, which lets the array finish the
       interrupted row; the array is not reset by rst_n.
     - Bench run ``reset_core``, with an array model that rst_n does not reset
   * - R2
     - A reset in low rate with fast_clk stopped could select the stopped
       clock and hang core_clk, since the reset value of the rate was not
       given; ring_rst_n had the same effect through the next snapshot.
     - high
     - Low rate is the reset value of the register, its core copy and the
       multiplexer, whose gates are latch-based so that a reset cuts no pulse.
     - Bench run ``low_reset``: rst_n and ring_rst_n with fast_clk stopped
   * - R3
     - The frame-start mark was lost whenever row 0 had no event, because an
       empty row is rewound with its header.
     - medium
     - Frame start stays pending from the request of row 0 until a row is
       committed with it.
     - Bench run ``frame_start``: frames in which only row 10, then none, then
       only row 20 have events
   * - R4
     - STATUS could show low rate while a switch to high was still waiting in
       a stalled row, so stopping fast_clk as permitted would hang core_clk
       when the switch went ahead.
     - high
     - STATUS.pending is set by every CONTROL write and cleared only once the
       core has applied a snapshot taken after it; fast_clk may stop only with
       low rate shown and nothing pending.
     - Bench run ``pending``
   * - R5
     - After rst_n alone the snapshot toggles were out of step, so the core
       took the ring node's old acknowledge as the answer to its new request
       and loaded the transfer register while it was being rewritten.
     - high
     - The snapshot handshake sits behind the same reset request and
       acknowledge as the FIFO, and nothing is requested or loaded until both
       sides are live.
     - FIFO Murphi model (the bridge is shared); bench run
       ``ring_core_reset``: rst_n in the middle of back-to-back CONTROL writes

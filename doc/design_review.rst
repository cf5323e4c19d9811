Design review
=============

The plan was reviewed before design work began, by engineers who had no part
in it and saw only the requirements and the plan.
Each worked concrete cases through it: ordinary operation, limits and mode
changes, and the budgets.
A second review of the plan added the cases numbered R1 to R5.
The closure revisions after run B12 (plan, "Encoder loop and stall") were
reviewed twice in the same way, once as a plan against the design as built
(cases 13 to 17) and once as the RTL change itself, by a reviewer who saw
only the requirements, the specification, the plan and the change (cases C1
to C3).
Cases D1 to D4 are faults at resets that were found in the RTL of release
1.1 and mended before run B15.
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
   * - 13
     - A prefetch register beside the encoder that holds only the next
       segment's occupancy adds no segment storage. Counted as a sixth entry,
       a full FIFO at a row boundary lets row R+1 be requested at r+4, the
       array launches R+1.0 and R+1.1 at r+7 and r+8 under a stall that
       blocks only from r+9, and R+1.1 overflows the skid at r+9. Left out of
       the count, every segment waits a cycle in the skid and a stream of
       empty rows slows past five cycles by the eighth row.
     - high
     - No prefetch register. The occupancy register moves beside the
       encoder with its OR at the pins, which leaves latency and the stall
       arithmetic unchanged.
     - Sequencer Murphi model (40,081 states, no error);
       ``make sequencer-equivalence``; bench figure ``empty_row_cycles``
       (5.00); bench run ``fifo_full``
   * - 14
     - A maximum wire length derived from the antenna ratio of the smallest
       gate input (0.126 um2 at a ratio of 400) is 72 um on met1 and met2 and
       31.5 um on met3 and met4. Signal nets average 122 um, so the repair
       would add up to 63,000 repeaters (about 52% utilization) and at least
       2.4 ns on the occupancy wire that the revision shortens.
     - high
     - No length limit for the whole design. Jumpers on the final global
       routes and diodes on the flagged nets; a length only on a flagged net,
       from its own sink gate area.
     - Run B14, with no length limit: 167 antenna nets and setup -0.168 ns
       at ss (runs/backend_thirteenth_pass.rst). Jumpers are not yet in the
       flow, so the run that adds them is still to come
   * - 15
     - The diode round after detailed routing and an incremental ECO both
       route a few nets among kept wires, which failed in B9 (1,649
       violations after iteration 10) and B11 (pins without access point on
       reset nets the ECO had not touched). Without them the route of every
       net stays, and a clean rebuild does not fit four hours.
     - medium
     - The cause of the pin-access failures among kept wires is found first.
       Until then the route of every net stays, and its time is counted in
       the clean run.
     - The route of the changed nets of B14's ECO among kept wires, with its
       violations per iteration (runs/eco_route_changed_nets.rst): the kept
       wires and pins were clean before it, and it reached 0 violations
       after 13 iterations (22 for every net); not yet in the flow
   * - 16
     - The flags' budget for the OR at the pins and its wire to a register
       beside the encoder was given as 4.4 ns for 0.9 mm. From the arr_clk
       pin, 11.111 - 6.0 - 0.333 = 4.778 ns, less the register's setup, 0.2 ns
       of clock OCV and the port register's clock offset, and the farthest
       group's wire is up to 1.5 mm.
     - medium
     - The plan states the budget for up to 1.5 mm, to be checked on the
       placed and routed input paths with propagated clocks.
     - Routed input paths of the flag groups at ss in B14: worst +0.611 ns,
       2.83 ns from the pin to the register (runs/backend_thirteenth_pass.rst)
   * - 17
     - The latency check bounded the first vector word at the FIFO inputs at
       age 6. The write follows 2.5 cycles later (writer register, macro input
       register, falling-edge write), so the check allowed 8.5 cycles against
       the limit of 7. The word reaches the FIFO inputs at age 3 and is
       written at 5.5 cycles, so one stage is spare, not two.
     - medium
     - The check bounds the first word at the FIFO inputs at age 4, and the
       plan says one spare stage.
     - The check in every bench run; ``make latency-check``: words two stages
       late meet the check's error, words one stage late pass
   * - C1
     - The group-occupancy register is an enable scan flop, whose setup at
       ss is 0.87 to 0.96 ns, not about 0.5 ns. The flags' budget is then
       about 2.9 ns, and an OR of two OR4 levels with 1.5 mm of wire took
       3.22 ns on a trial placement at ss. Mapped for area, the OR misses.
     - medium
     - The budget is stated at about 2.9 ns. The OR is written as kept NOR2
       and NAND2 levels (1.64 ns with the wire on the same trial), and the
       input paths are measured on the placed database.
     - Routed input paths of the flag groups at ss in B14: worst +0.611 ns
       with 1.105 ns of setup (runs/backend_thirteenth_pass.rst)
   * - C2
     - The plan's floorplan text still put the occupancy register beside the
       pins with the whole cycle for its output, the sequencer's comment
       still gave the OR the room of the old placement, and the plan gave
       five cycles from capture to write with two spare, against 5.5 with
       one spare.
     - low
     - The plan's Floorplan and Throughput sections and the comment are
       corrected.
     - This plan
   * - C3
     - The change said the index encoding leaves the encoder's loop. The
       served-mask loop never held it; it lay on the encoder's path into the
       select registers.
     - low
     - The change and the encoder's comment say that the encoding leaves the
       encoder's cycle.
     - This plan
   * - D1
     - While ``link_rst_n`` was held, the writer's space flag stayed low, so
       both channels raised stall and requested no row, and a CONTROL write
       waited for the release, against the rule that the core side keeps
       scanning and discards every row.
     - high
     - The space flag is high while the link side is not live, since the
       writer drops those rows.
     - Bench test ``link_reset_hold`` in the run ``reset_link`` (fails on
       the RTL of release 1.1)
   * - D2
     - The packer cleared the pending frame-start mark and set its time-high
       state on every commit, also of a row that a FIFO restart discarded,
       and its own guess of a fresh row could disagree with the writer. A row
       0 discarded by a restart left row 150 without the mark, and a row
       taken in the writer's restart cycle was followed by a time-high word
       that the rules do not allow.
     - medium
     - The writer reports each row that it writes, and the packer takes the
       mark and the time-high state from that report alone.
     - Bench test ``frame_mark_restart`` in the run ``frame_start`` (fails
       on the RTL of release 1.1), and the short link resets of
       ``link_reset_hold``
   * - D3
     - ``ring_rst_n`` cleared the ring node's byte count, so after the
       release the node took a byte from the middle of a packet as a command
       byte. A read of IDENT sampled from the second edge became a write of
       CONTROL, and the framing stayed shifted until the next gap.
     - high
     - The byte count has no reset and is cleared by a gap, and a packet is
       taken and passed on only if its command byte arrived out of reset.
     - Bench test ``ring_reset_framing`` in the run ``reset_ring`` (fails on
       the RTL of release 1.1)
   * - D4
     - The other side's reset cleared a bridge's live flag at any time in the
       cycle, and several registers took it as data at the same edge. The
       FIFO reader could skip a read while the merger carried the beat on, so
       two words were sent twice.
     - high
     - Each side's live is one register of that side, reset only by its own
       reset, which every user of the side reads.
     - No zero-delay simulation can show it. The synthesized netlist of run
       B15 was read for it: each of the six live outputs is a single
       register whose reset is its own side's reset synchronizer

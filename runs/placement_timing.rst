Placed timing in func_high
==========================

Each run is ``make place`` at SLOTS 4 and 4 to 6 threads, read at
ss_100C_1v60 with 5% OCV, 0.333 ns of setup uncertainty on core_clk and
0.32 ns on link_clk, and the flow's per-layer wire estimates. The target for
the placement stage is a worst slack of -0.55 ns on every clock, 5% of the
core period.

Skid select fanout (runs P2 to P5)
----------------------------------

The first placement with complete constraints failed on both clocks::

    core_clk  -2.617  -1625.843  2147  u_channel1.u_sequencer.occupancy_from_skid_reg/Q -> u_channel1.u_crossbar.select[73]_reg/D, 29 cells
    link_clk  -1.727    -16.688    23  u_channel0.link_live_reg/Q -> committed[11]_reg/D, 28 cells

The core path spent 4.7 ns in a buffer tree before its first logic gate. The
skid-empty flag selected both the 40-bit occupancy that starts the encoder's
pick loop and the 640 flags, and its copies were merged. The link path ran
from the bridge's live flag, placed far away, through the read pointer step
into the subtraction of the committed count.

Fixes, one run each: occupancy formed from the pins ahead of the input
register, the flag selects split into copies, live taken out of the pointer
step (P3); the merger's grant counts formed in parallel (P4); a copy of the
skid-empty flag for the load decision (P5). P5 still showed the same tree
behind ``head_from_skid``.

Merged copies (run P6)
----------------------

The netlist showed why: ``flags_from_skid[0]`` drove 710 pins and the other
19 copies nothing. Yosys had merged the copies, which were bits of one
register, despite their keep attribute; the crossbar's select copies had fared
the same (29 of 96 in use). Synthesis now splits the flip-flops behind keep
wires into single bits and keeps them (``flow/synth.tcl``), and all 96 select
copies carry load. The cell count rose from 25,040 to 25,209.

P6 then left one path on each clock::

    core_clk  -0.016  -0.047  5  u_channel0.u_fifo.u_writer.beat_gray_seen[10]_reg/Q -> u_channel0.space_ok_reg/D, 18 cells
    link_clk  -0.653  -0.653  1  u_channel1.beat_read_reg/Q -> committed[23]_reg/D, 17 cells

For P7 the reader forms the three counts that a beat can leave in parallel,
and the writer decodes the Gray beat count as a parity tree per bit instead of
a chain. P7 meets setup on every clock at placement::

    clock         wns_ns     tns_ns   failing  worst path
    arr_clk        4.308      0.000         0  arr0_stall_reg/Q -> arr0_stall, 2 cells
    core_clk       0.001      0.000         0  u_channel1.u_sequencer.occupancy_from_skid[0]_reg/Q -> u_channel1.u_crossbar.select[48]_reg/D, 18 cells
    fast_clk       8.137      0.000         0  rst_n -> u_clock_control.u_fast_reset.stage[0]_reg/RESET_B, 4 cells
    link_clk       0.156      0.000         0  u_channel0.u_fifo.u_reader.capture_valid[3]_reg/Q -> committed[11]_reg/D, 16 cells
    ref_clk        7.543      0.000         0  time_preset[11]_reg/Q -> u_timestamp.preset_held[11]_reg/D, 1 cells
    ring_clk       7.378      0.000         0  u_core_reset.stage[1]_reg/Q -> u_settings_bridge.a_catch_reg/RESET_B, 5 cells

The worst core_clk path is now the encoder's pick loop itself, with no
buffer tree ahead of it (``3_place_setup_paths.txt``)::

     fanout   cap    slew   delay    time
        8    0.126  1.162   1.583   1.583 ^ u_channel1.u_sequencer.occupancy_from_skid[0]_reg/Q (sdfrbp_2)
        1    0.008  0.243   0.784   2.367 ^ _13704_/Y (mux2i_4)
        5    0.021  0.199   0.826   4.037 v _13856_/X (maj3_2)
        5    0.041  0.785   0.722   6.267 ^ _14221_/Y (a211oi_4)
        1    0.002  0.172   1.253   9.062 v _14277_/X (or4b_1)
        4    0.015  0.252   0.961  10.023 v _14278_/X (or3_1)
                                   10.023 v u_channel1.u_crossbar.select[48]_reg/D (sdfrbp_2)
                                    0.001   slack (MET)

The last two gates, an or4b_1 and an or3_1 that encode the picked index, take
2.2 ns of the 10.0; they are the first place to look when the clock tree
takes its share of the margin.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - core_clk WNS / TNS (ns)
     - link_clk WNS / TNS (ns)
     - cells after synthesis
   * - P2
     - cac32e5
     - -2.617 / -1625.8
     - -1.727 / -16.7
     - 25,040
   * - P3
     - 4255c1e
     - -0.972 / -11.4
     - -0.985 / -12.3
     - 
   * - P4
     - 578bad5
     - -1.231 / -23.5
     - +0.113 / 0
     - 
   * - P5
     - f80dcbd
     - -1.177 / -18.9
     - +0.070 / 0
     - 25,040
   * - P6
     - 0da1ece
     - -0.016 / -0.05
     - -0.653 / -0.65
     - 25,209
   * - P7
     - 2ef5425
     - +0.001 / 0
     - +0.156 / 0
     - 25,391
   * - P8
     - 2ef5425, channel blockages
     - -0.141 / -0.54
     - +0.164 / 0
     - 25,391

Channel blockages (run P8)
--------------------------

A first global route of P6's placement did not converge: the placer had
filled the channels between the SRAMs with logic, and 243 nets found no room
there (``runs/backend_first_pass.rst``). P8 adds soft placement blockages over
every gap between two macros of a row and over the channel between the rows
(``flow/global_place.tcl``). Setup at placement stays within the target::

    clock         wns_ns     tns_ns   failing  worst path
    core_clk      -0.141     -0.538        12  u_channel1.u_encoder.busy_select_reg/Q -> arr1_stall_reg/D, 20 cells
    link_clk       0.164      0.000         0  committed[14]_reg/Q -> u_merger.stage_single[0]_reg/D, 16 cells

A global route of P8's placement in a scratch session, with layer
adjustments of 0.2 on met1 to met4 and 30 congestion passes (11 minutes on 6
threads), left 60 overflow, against 6,141 for P6 with the same adjustment and
three passes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            913696        186817           20.45%             1 /  0 / 21
    met2            833237        190388           22.85%             0 /  1 /  9
    met3            631386        139660           22.12%             1 /  0 / 27
    met4            389965         34083            8.74%             0 /  1 /  3
    Total          2768284        550948           19.90%             2 /  2 / 60

That route had no clock tree and no scan chains, so it is a check of the
placement, not a routed result. met4 carries little, which leaves room for the
remaining overflow.

Not run at this stage: hold, func_low and scan_shift after placement, and any
clock tree, so every figure above uses ideal clocks.

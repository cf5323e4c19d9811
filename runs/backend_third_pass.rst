Back end, third pass
====================

This pass (run B3) took the same RTL (commit 2ef5425) through the flow again
with three changes that the second pass pointed to: port buffers beside
their pins, the placed clock trunks of the plan, and repair on the global
routes. Timing is from OpenSTA in the flow's sessions at ss_100C_1v60 in
func_high, with parasitics estimated from placement or global routes unless
it says otherwise. Figures that involve an SRAM rest on its typical view and
are estimates.

Port buffers
------------

At global route the worst setup paths of B2 started at flag pins whose
buffers stood far inside the south band::

    6.000  12.659 v input external delay
    0.163  12.822 v arr0_flags[25] (in)
    0.380  13.202 v wire6912/X (sky130_fd_sc_hd__buf_16)
    0.433  13.634 v wire6911/X (sky130_fd_sc_hd__buf_16)
    2.854  16.488 v input178/X (sky130_fd_sc_hd__buf_1)

A count over B2's placed database gave the distance from each port buffer to
its pin: 13 of 1,098 within 100 um, most between 300 and 1,200 um, and a few
over 1,900 um. Global placement pulls a buffer to its loads, and the pin's
side of it is one light net. The same nets carried the worst slew after
global routing and drew up to 38 antenna diodes each. Placement now moves
every port buffer beside its pin before repair, and repair splits the long
net behind it.

.. list-table:: Placement with the buffers moved, func_high at ss
   :header-rows: 1

   * - run
     - core_clk WNS after placement
     - area
   * - B2
     - -0.234 ns
     - 2,986,154 um2 (48%)
   * - B3
     - -0.153 ns
     - 3,006,249 um2 (48%)

The placement stage of B3 was run by hand in a scratch folder with the
committed script on the flow's own 3_1_place_gp database and 4 threads, as
make runs it, and copied into the build with its stamp.

Clock trunks
------------

No setting of the tree builder had come near the targets (1.16 to 1.87 ns of
core_clk skew and 4.9 to 5.3 ns of insertion at ss). ``flow/clock_trunk.tcl``
now builds the trunks of the plan from the sinks' positions, and the tree
builder builds only the nets below the taps (``-clk_nets``), two levels under
each. The trunk of core_clk has 120 cells and 18,415 um of wire, that of
link_clk 30 cells and 16,694 um. ``-repair_clock_nets`` is no longer given,
since it put buf_16 repeaters on the trunks' long wires.

.. list-table:: Trunk variants after the tree, func_high at ss, skew / insertion in ns
   :header-rows: 1

   * - variant
     - core_clk
     - link_clk
   * - B2, the tree builder alone
     - 1.230 / 4.879
     - 0.968 / 4.794
   * - clkbuf_16 trunk with taps on a grid (older placement)
     - 0.717 / 4.151
     - 0.463 / 4.253
   * - inverter spines, taps of about 200 registers (older placement)
     - 0.846 / 3.743
     - 1.041 / 3.666
   * - link_clk in six groups
     - 0.529 / 3.290
     - 0.774 / 3.280
   * - inverter root and taps, taps of about 200 registers
     - 0.514 / 3.072
     - 0.480 / 3.194
   * - the same, taps of about 100 registers (kept)
     - 0.428 / 2.977
     - 0.496 / 3.213

``make check-clocks CLOCK_STAGE=4_cts`` on B3 passes every line at ss, tt and
ff in all three modes except link_clk insertion at ss, 3.204 ns in func_high
and 3.203 ns in func_low against 3.0 ns. At ss core_clk reads 0.405 ns of
skew and 2.951 ns of insertion (3.079 ns in scan shift), link_clk 0.502 ns of
skew, and the Gray bus 1.194 ns. About 250 link_clk registers (the readers'
capture and received pointers, the banks' read addresses and the Gray beat
counts) were placed in the south band, 3.8 mm of wire from the link_clk pin,
and about 1 ns is spent between the pin and the trunk (pin buffer, test
multiplexer, root buffer). Holding those registers near the read ports is the
next step for link_clk. A variant without the root buffer, with the test
multiplexer driving the six group inverters beside it, read 3.712 ns, worse
by half a nanosecond, so the buffer stays.

With a tree of this skew, repair after the tree went from -0.593 ns to
-0.036 ns (TNS -0.176 ns), and the three hold passes inserted one buffer in
all, where B2's inserted 409.

Repair on the global routes
---------------------------

Global routing now estimates parasitics from its own routes and repairs slew
and capacitance, then setup at ss, each followed by an incremental global
route; after the antenna diodes it repairs slew and capacitance once more,
because the diodes load the nets that they protect. A trial on B2's tree
showed why the second repair is needed: the first repair cleared all 1,816
slew and capacitance violators, and after the diodes 3,488 pins were over a
limit again, 2,864 of them the diodes' own pins.

.. list-table:: Global route of B3 (8 threads, 1,339 s in all)
   :header-rows: 1

   * - point
     - WNS
     - TNS
     - slew and capacitance violators
   * - after routing, before repair
     - -1.813 ns
     - -90.050 ns
     - 1,493
   * - after all repair
     - -1.071 ns
     - -39.932 ns
     - 116, 45 of them diode pins

The routing converged with no overflow in 5 min 36 s. The worst paths left
at this point are the recovery paths of the core reset into channel 0's
bank 2 (a chain of buffers from the reset synchronizer to every flop), the
timestamp's Gray bus against its 2 ns bound, the array ports, and the flag
pins into the sequencer's occupancy registers, whose 16-input OR trees stand
near the encoder rather than near the pins.

Routing, finish and GDS (run B3)
--------------------------------

Detailed routing on 12 threads went from 49,631 violations after its first
pass to 19,018 and 17,185, and reached zero in 61 minutes, against 110 for
B2. The rounds of antenna repair after it found 218, 24 and 4 pins and put
in 437, 85 and 33 diodes, each round with a new detailed route, and left
two nets into SRAM pins (``din0[20]`` of channel 0's bank 3 on met4, at a
side-area ratio of 12,622 against 9,051, and ``csb1`` of channel 1's
bank 1). The whole stage took 7,028 s. The layout holds about 6,030 diodes,
5,474 of them from global routing, where B2 held 16,181.

.. list-table:: Run B3, routed
   :header-rows: 1

   * - figure
     - B2
     - B3
   * - signal wire length
     - 4,518,874 um
     - 4,353,041 um
   * - vias
     - 448,933
     - 430,415
   * - router violations
     - 0
     - 0
   * - antenna nets left
     - 4 (SRAM pins)
     - 2 (SRAM pins)

An extraction of the first routed database (``5_route_first``, before the
antenna rounds) with the flow's rules, read in func_high at ss alone, gave
-1.503 ns of setup (TNS -10.7 ns) and +0.283 ns of hold, with only three
flag pins into ``input_occupancy`` of channel 0's sequencer failing. That
reading did not count the trunk nets' wires (see below) and is void for the
clock paths. The flag paths stand on their own: the 16-input OR of a group
stands near the encoder, so the flags cross up to a millimetre of wire (four
buffers, about 2 ns at ss) after arriving 6.0 ns into the cycle.

The first whole sign-off run on B3 stopped in its netlist checks: Yosys
refused the final netlist, because each trunk cell drives a net of its own
name and Verilog keeps nets and instances in one name space. The finish
stage now renames such nets with a ``_net`` suffix (150 nets); fill,
database and GDS were written again, and the figures below come from that
database.

Clock trunks after routing
--------------------------

``make check-clocks`` on ``6_final`` with the flow's extraction undoes most
of what the trunks gained after the tree:

.. list-table:: Routed clocks, skew / insertion in ns
   :header-rows: 1

   * - mode, corner
     - core_clk
     - link_clk
     - Gray bus
   * - func_high, ss
     - 1.991 / 4.482
     - 1.060 / 3.497
     - 1.933
   * - func_high, tt
     - 1.445
     - 0.869
     - 0.999
   * - func_high, ff
     - 1.120
     - 0.798
     - 0.645
   * - func_low, ss
     - 1.991 / 4.526
     - 1.060 / 3.497
     - 2.054

The latest register's clock path shows the cause::

    Cap    Slew   Delay    Time   Description
    0.110  0.136  0.197  15.256 v core_clk_root/Y (sky130_fd_sc_hd__clkinv_16)
    1.281  1.043  0.477  15.733 ^ core_clk_spine_west/Y (sky130_fd_sc_hd__clkinv_16)
    0.410  0.700  1.862  17.595 v core_clk_west_column_1/Y (sky130_fd_sc_hd__clkinv_16)

The west spine net, about 1,170 um between the root and four column
inverters, came out at 1.28 pF routed, four to five times what a met3 wire of
that length holds, and its slew of 1.04 ns slows the column inverter to
1.86 ns. The trunk nets are routed like any signal, and global routing strips
every non-default rule, so the long trunk wires went on the lower layers
through the crowded south band. The next pass routes the trunk nets on met3
and met4 at double width and spacing, and puts a repeater on any trunk wire
longer than about 600 um.

A first reading of ``check-clocks`` on this database, before the nets were
renamed, gave 0.446 / 2.232 ns for core_clk at ss. The names were the only
change between the two readings, so we take it that a trunk net's extracted
parasitics were not applied under a name that a cell shares. Those figures
are void, and so is the clock side of the reading of the first routed
database above, which was taken the same way.

Whole sign-off run
------------------

``signoff run --record`` on B3's ``6_final`` (configuration of commit
a806d23) ended in SIGNOFF FAIL with 24 checks passing. The only failed check
is ``drc``, and only because the pending row for the npc.2 marker of B2 no
longer has anything under it: DRC is clean. Antenna, slack, clocks and
electrical stay open on the pending list.

.. list-table:: Sign-off, B2 against B3
   :header-rows: 1

   * - figure
     - B2
     - B3
   * - setup, func_high, ss
     - -5.466 ns, 1,612 endpoints
     - -2.103 ns, 165 endpoints
   * - hold, worst mode and corner
     - -1.525 ns
     - -1.713 ns (scan shift, ss, scan_in into SCD); -1.143 ns in func_high (flag pins into input_flags)
   * - removal
     - -1.589 ns at ss
     - -0.063 ns at tt
   * - port registers from the mean core_clk arrival, ss
     - 2.09 ns
     - 1.59 ns
   * - clock-pin slew over 150 ps at tt
     - 51 pins, up to 2.13 ns
     - 47 pins, up to 405 ps
   * - slew over 1 ns at ss / capacitance over the limit
     - 9,459 / 118 pins
     - 998 / 2 pins (the ref_clk and fast_clk ports)
   * - antenna nets
     - 4
     - 2
   * - DRC
     - 1 npc.2 marker
     - clean
   * - power on the workload, tt (estimate)
     - 173.2 mW
     - 174.1 mW

The worst slew misses at tt and ff (3.12 and 2.18 ns) are on ``test_mode``'s
buffered net, which repair leaves alone because case analysis holds it in
every mode; at ss the worst is the ref_clk port into its pin buffer. The gate-level
runs (``gatesim``), equivalence, LVS and the rest pass.

Gate-level bench and mutants
----------------------------

The gate-level ``reset_core`` failure of B2 (a row-0 header where row 13 was
expected, from random and all-ones starts) came from the reference model.
Two ``rst_n`` pulses came close together; the link side had read the first
row written after the first one and delivered it after the second, which the
specification allows, and the model expected only words from before the
first pulse. With the model corrected, ``signoff run --only gatesim`` on B2's
synthesized and routed netlists passed every run, and an RTL copy that keeps
beats read after the link side has left live still fails the corrected model.
A race in the bench remains: ``wait_row_end`` resumes on the same ``arr_clk``
edge as the array model's block that records the row end, so RTL and netlist
runs can see a row end one edge apart, and later events in the run then fall
differently. It changes no verdict seen so far and is not yet removed.

``signoff run --only mutants`` passes (29 of 30, 18 of 20 in control). Two
control mutants survive: bit 0 of the bank select stuck in the writer's bank
address (98, also a survivor before), and ``held_pointer != commit_pointer``
stuck at 1 in the writer's commit handshake (104). Mutant 104 sends the held
commit pointer again whenever the handshake is idle; the pointer stays
stable while a toggle is in flight, so it only delays a new commit by up to
one handshake, and no figure of the specification bounds that delay. It was
killed before only by the model's false failure above. Both need a better
test.

ECO on the routed database
--------------------------

A hold ECO on B2's routed database (extracted parasitics, incremental global
route, new wires only for the nets of changed cells) stopped in detailed
routing with DRT-1010, non-orthogonal wires on nets that it had not touched,
after detailed placement had moved the cells of 3,509 nets. It is not part of
the flow yet.

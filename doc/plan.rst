Frostfish-EVR implementation plan
=================================

Frostfish-EVR is the whole readout of a 1280 x 720 stacked event-vision
sensor, from the array's column interface to the CSI-2 controller.
It is one flat hardened block in sky130hd: two row channels, a shared output
merger, timestamp and ring node, eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, and about 36,000 cells at 90 MHz.
What the block does at its ports and registers is specified in the interface
specification (``doc/interface.rst``).
This plan adds how it is built: units, sizes, clocks, floorplan, power and
scan.

We split the data path the way the RMC chip splits its own in "FDDI Data Link
Development" (section "RMC Chip"): a real-time side that runs at the array's
pace on core_clk and never waits on the link, and a bursty buffer side, one
FIFO per channel, that decouples it from the link on link_clk.
The only back-pressure to the array is the stall pin.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``evr_row_sequencer``
     - core
     - row requests, one time sample per row, input register, four-entry skid
       of 640-bit segments with their group-occupancy vectors, stall, restart
       window after reset
   * - ``evr_priority_encoder``
     - core
     - find-first-SLOTS over the 40 group vectors of the working segment,
       one-hot picks, served mask updated in one cycle
   * - ``evr_extract_crossbar``
     - core
     - per slot, a one-hot select register, its vector index and a 40:1
       selection of a 16-bit mask, registered
   * - ``evr_packer``
     - core
     - time-high word, row header and vector words, at most four a cycle;
       commit or discard at the end of a row
   * - ``evr_channel_fifo``
     - core and link
     - ``evr_fifo_writer``, four ``evr_sram_bank``, ``evr_fifo_reader`` and the
       reset bridge of one channel
   * - ``evr_output_merger``
     - link
     - pull pipeline of fixed latency, channel grants, ``csi_*`` registers
   * - ``evr_timestamp``
     - ref
     - 24:1 prescaler, 32-bit microsecond counter, Gray bus into core_clk
   * - ``evr_ring_node``
     - ring
     - byte ring, register file, snapshot and status exchange with the core
   * - ``evr_core_settings``
     - core
     - loads snapshots and applies run and rate at row boundaries
   * - ``evr_clock_control``
     - all
     - glitch-free selection of core_clk, test multiplexers, ``arr_clk``

Each row channel (``evr_row_channel``, two instances) holds the first five
units.
SRAMs, clock gates, clock multiplexers and synchronizers are behind wrappers
(``evr_sram_bank``, ``evr_clock_gate``, ``evr_clock_or``, ``evr_clock_mux``,
``evr_clock_buffer``, ``evr_sync``, ``evr_reset_sync``).

Size
----

The requirements plan about 36,000 cells, and the architecture's unit
estimates summed to about 20,000.
The trial synthesis (``runs/trial_synthesis.rst``) gave 21,673 cells at
SLOTS = 2 and 24,939 at SLOTS = 4, and the RTL of run P7 gives 25,391 at
SLOTS = 4.
Only 2 and 4 divide the 40 group vectors of a segment, and 4 comes nearest to
36,000, so SLOTS is 4.
The count is dominated by the five 640-bit segment registers of each
channel's input register and skid, which do not grow with SLOTS, so the
planned size is corrected to about 25,000 cells after synthesis.
Nothing was added or cut to reach a size.

RTL freeze
----------

The RTL was first frozen at commit 2ef5425 and held through run B12.
From there an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.
The encoder loop and stall revision below is such a change, and the RTL is
frozen again at commit 24929fc with it.

At freeze the 46% starting utilization gives a core of 3,695.18 x 1,691.84 um
and a die of 3,715.42 x 1,713.60 um, with the core 10.12 um in from the west
and east edges and 10.88 um in from the south and north edges.

Throughput and latency
----------------------

A row takes one header cycle and at least one cycle per segment.
In the header cycle the packer writes the header and any time-high word, and
the encoder picks no vector, so the banks never take more than four words a
cycle.
A segment with ``k`` non-empty group vectors occupies the encoder for
``max(1, ceil(k / SLOTS))`` cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - SLOTS = 4
     - SLOTS = 2
   * - empty row
     - 5 cycles
     - 5 cycles
   * - full segment
     - 10 cycles
     - 20 cycles
   * - full row
     - 41 cycles
     - 81 cycles
   * - frame of empty rows, high rate
     - 20.0 us
     - 20.0 us
   * - frame of empty rows, low rate
     - 75.0 us
     - 75.0 us

A full row is 161 or 162 words, so a channel writes up to 3.9 words a core
cycle, 354 Mword/s at 90 MHz.
The port carries two words a link cycle, 187.5 Mword/s, which is the
6.0 Gb/s of the CSI-2 link.
Dense scenes therefore fill the FIFOs and the stall paces the array.
A FIFO of 2,048 words holds 12.7 full rows.

Latency from segment capture (the encoder's load from the skid) to the first
vector word written is 5.5 cycles.
The first word reaches the FIFO inputs three cycles after capture (encoder,
select register, mask register and packer), and the writer's register, the
macro's input register and the write at the clock's falling edge add 2.5.
One more stage would give 6.5 cycles against the limit of seven, so one
stage is spare.
The RTL check in ``evr_row_channel`` bounds the first word at the FIFO inputs
at age 4, and ``make latency-check`` shows it firing on a copy of the RTL
whose words are two stages late and passing on one whose words are one stage
late.
A pull is answered after five link cycles: pull register, read address,
SRAM read in the second half of the cycle, capture beside the macro, and the
``csi_*`` register.

Parasitic estimates
-------------------

Placement, the tree and the global route estimate every wire, and the routed
stages are extracted with the kit's rules: max at ss, nom at tt and min at
ff.
Up to run B12 the estimates used one set of per-layer values near the nominal
rules at every corner, and placement's resistance was a third of what the
max rules extract, so every repair before routing worked on wires that were
too fast at ss.
Each corner now has its own values, fitted by ``flow/fit_layer_rc.tcl`` on
run B12's routed database.
The fit takes the 1,501 nets of the 500 worst setup paths at ss in func_high
and regresses each net's extracted capacitance and resistance on its routed
length per layer and its vias.
Coupling is 49% of the extracted capacitance at ss, and the timer grounds it
at full value, so the fit counts it the same way.

.. list-table:: Layer values (C in fF/um, R in ohm/um)
   :header-rows: 1

   * - layer
     - ss C
     - ss R
     - tt C
     - tt R
     - ff C
     - ff R
   * - met1
     - 0.1845
     - 1.6654
     - 0.1783
     - 1.2382
     - 0.1592
     - 0.9371
   * - met2
     - 0.1848
     - 1.6669
     - 0.1621
     - 1.2393
     - 0.1448
     - 0.9380
   * - met3
     - 0.1811
     - 0.2317
     - 0.1750
     - 0.1705
     - 0.1570
     - 0.1267
   * - met4
     - 0.2164
     - 0.2328
     - 0.1961
     - 0.1713
     - 0.1772
     - 0.1273

The capacitance fits have R2 of 0.981, 0.982 and 0.985 (mean error 10 to
12% a net), the resistance fits 1.000.
The cut resistances come out at 9.38, 4.87, 3.63 and 3.25 ohm for mcon to
via3, close to the kit's 9.3, 4.5, 3.41 and 3.41.
The global router joins every pin to its gcell centre on met1, so a second
fit of the layer capacitance against the router's own lengths gives the
values that the flow uses for met1 to met4 (0.1774, 0.1715, 0.1811 and 0.2010
fF/um at ss); the resistances are those above.
Placement's wire values come from the same nets against their Steiner
lengths, which absorbs the detours: 1.522 ohm/um and 0.1993 fF/um for
signals at ss (they were 0.525 and 0.1756), 1.189 and 0.1872 at tt, 0.954
and 0.1673 at ff.

Against run B12's extraction at ss, the placement estimate of the path nets
moved from -14% capacitance and -69% resistance to -3% and -17%, and its
worst setup from -0.187 ns to -0.906 ns against the routed -0.870 ns.
On the same netlist routed from its own final global routes (B12's
``5_route``, -1.018 ns extracted), the global-route estimate reads -1.355 ns
with the fitted values and -1.000 ns on the routed worst path: long nets are
now right, but chains of short nets still read too slow by their pin stubs,
which no per-layer value can take out.
Every flow session that repairs or reports timing loads one corner alone,
since a session of several corners gives the generated clocks one source
latency for all of them and reads the slow corner's port paths about 2.5 ns
worse (run B12's routed database, found by the fit).

Encoder loop and stall
----------------------

In run B12 the routed worst path at ss in func_high ran from a
group-occupancy register beside its flag pins through the encoder's pick
loop into a crossbar select copy, 0.870 ns short.
It spent 1.53 ns in the register's clock-to-Q on 482 fF, 1.14 ns in wire
buffers, about 7.5 ns in the source multiplexers, the prefix count, the picks
and the index encoding, and 0.75 ns in the setup of a reset scan flop.
The stall register's cone was 18 cells deep.
The revision keeps every cycle count, the skid and the stall response, and
changes only where the logic and the registers stand:

* The encoder hands out one-hot picks. The crossbar registers them without
  reset beside the encoder and encodes the vector index from them in the next
  cycle, ahead of the 40:1 multiplexers, so that the encoding and the wire to
  the multiplexers leave the encoder's cycle. The select registers are used
  only under ``select_valid``, which is reset. A 40-input AND-OR on the
  one-hot select, without the encoding, took all 40 select wires to each of
  a slot's 16 mask bits, and the first global route of the crossbar
  overflowed (runs/encoder_revision.rst).
* Each of the ten 4-vector blocks of the encoder's source takes its own copy
  of the busy flag, and each block's four occupancy bits their own copy of
  the skid-empty flag, so that no select net needs a buffer tree.
* The group-occupancy register stands beside the encoder and its OR beside
  the pins (see Floorplan). The flags arrive 6.0 ns after ``arr_clk`` at its
  pin, and 11.111 - 6.0 - 0.333 = 4.778 ns less about 0.9 ns of setup of the
  enable scan flop, 0.2 ns of clock OCV and the register's clock offset from
  ``arr_clk`` (about 0.7 ns) leaves about 2.9 ns at ss for the OR and up to
  1.5 mm of wire. Mapped for area, the OR is two levels of OR4 gates of over
  1 ns each, so it is written as kept NOR2 and NAND2 levels, about 1.2 ns.
* The stall and request decisions depend on this cycle's load only through
  the count of segments held after the edge. Every other term comes from
  registers, so both decisions are formed for each value of the count and
  chosen by it last. The next-state function is unchanged, which
  ``make sequencer-equivalence`` proves against the frozen sequencer, so the
  sequencer model's results stand.

A prefetch register that holds only the next segment's occupancy beside the
encoder was not used. Counted as a skid entry it loses a segment when a full
FIFO meets the array's three-cycle stall response, and left out of the count
it slows a stream of empty rows past five cycles.

Clocks
------

core_clk is chosen by three latch-based clock gates, one each on fast_clk,
ref_clk and scan_clk, whose outputs are joined by one OR gate.
The gates' enable flip-flops run on the raw source clocks and hand over with a
cross-coupled handshake, so that each gate opens only after the other is seen
closed.
Low rate is the reset state, so a reset never waits on a stopped fast_clk.
The OR gate is the root of one core_clk tree, placed at the centre of the
core_clk sinks, and ``arr_clk`` is one of its leaves.

.. list-table:: Clock tree budgets
   :header-rows: 1

   * - clock
     - skew
     - insertion
     - measured from
   * - core_clk
     - 0.6 ns
     - 3.5 ns
     - the clock gate of fast_clk or ref_clk (scan_clk in scan shift), at the
       selection's input
   * - link_clk
     - 0.6 ns
     - 3.0 ns
     - link_clk pin

At ss a plain buffer tree over this die comes to about 3.9 ns for core_clk
(1.5 ns in a three-level multiplexer chain, 1.5 ns of trunk, 0.9 ns of
leaves), so the selection is a single gating level and the trunks are
placed inverter spines ahead of the tree builder.
The link_clk pin and its test multiplexer sit on the west edge at the height
of the north band, next to the readers and the merger.

The trunks are built by script from the sinks' positions before the tree
builder runs, and the tree builder then adds the same two levels below every
tap:

* core_clk has four inverter levels below the OR gate.
  A root inverter beside it drives three spine inverters: one for each half
  of the south band and one for the SRAM field.
  Each band spine drives four column inverters along the band, and each
  column drives twelve tap inverters of about 100 registers.
  The field spine climbs the write channel between the middle macro columns
  to two inverters in the channel between the rows, which drive the field's
  register taps and four taps for the SRAM write clocks.
  The field's registers (the banks' write registers) stand beside their
  macros, so its taps follow them: one column for each run of registers
  without a 100 um gap along x, split along y into taps of about 12
  registers. The tree builder puts fewer levels below such a tap than below
  the band's, so a pair of inverters beside the root delays the field branch
  to meet the band's latency.
* link_clk has two inverter levels below the root buffer beside its test
  multiplexer.
  A group inverter for each half of the north band, of the channel between
  the rows and of the south band, where those hold link_clk sinks, is sized
  to the length of its wire and drives tap inverters of about 40 registers
  or a pair of SRAM read clocks. With the link logic in the north band
  there are four groups.

All trunk levels are inverters in even numbers, so the taps see the clock in
its own phase.

The trunk cells are held in place once the tree is built, and the clock pin
buffers stay beside their pins, so that each pin drives only a few microns.
The global router takes no notice of the clock layer range on these nets, so
after the final global route each trunk run longer than four gcells on met1
or met2 is moved to met3 (along x) or met4 (along y), where the wire has a
fifth of the resistance.

Slew and capacitance are repaired on the final global routes' own
parasitics before detailed routing. Diodes go in on the first global routes
at a 30% ratio margin: a round on the final routes did not finish in any of
three forms (run B6). Setup is repaired on placement parasitics before
routing.

The routed database then goes through an ECO stage of its own
(``flow/eco.tcl``), on the routed stage's extraction with the kit's rules at
each corner:

* slew and capacitance repair at ss, then a chain of repeaters every 400 um
  on each net that still breaks a limit, and a buffer beside each SRAM read
  data pin whose net does, then setup repair by sizing, in func_high;
* hold repair at ff in func_high and at ss and ff in scan shift;
* in scan shift at ss, the core reset's repeaters fed in parallel from
  branch drivers, with the reset multiplexer moved to their centre, and a
  clock delay cell ahead of the ring test multiplexer's scan input;
* a diode beside each gate pin that still breaks the antenna rule on the
  routed wires;
* a detailed route (``flow/eco_route.tcl``) of every signal net, with every
  cell locked in place;
* touch passes on the routed ECO database with its own extraction: slew,
  capacitance and setup repair at ss in func_low, where only the link and
  ring domains' paths are tight, with the strongest cell of its kind on a
  clock driver over the slew limit and repeaters on the nets that still
  break a limit, setup repair by sizing alone at ss in func_high, then hold
  repair at ff in scan shift and in func_high, a
  diode beside each gate pin that breaks the antenna rule, and a route of
  every signal net again, since a route of the touched nets alone did not
  converge (run B11);
* an antenna pass (``flow/eco_antenna.tcl``) that reports the antenna nets.
  Its rounds, each a diode in the nearest free sites within 10 um of every
  gate pin that still breaks the rule and a route of the diodes' nets
  alone, with no other cell moved, are off by default: in run B11 the route
  of such a round held 2,277 violations after 20 iterations and the round
  was undone.

A route that stops on pins without access point, on nets whose wires it had
kept, takes those cells' nets off as well and starts again.

Each new hold buffer is moved beside the load at the end of its chain, so
that the driver, sized for the long wire, keeps it. Each new or resized cell
is fitted into its own row, or a near one, by shifting the unlocked cells of
a free stretch of row at most 10 um (30 um in a second try), and the shifted
cells' nets are routed again. Only cells that find no such room are left to
the detailed placer.

The extraction runs in a session of its own, since the extractor rewrites
the wires that it reads and the router then refuses some of them.

Every crossing has a synchronizer behind a wrapper and a bound of at most
10 ns (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``).
Every Gray bus must keep its bit-to-bit skew within 2 ns: the timestamp's
microsecond count and each channel's read beat count. Each is bounded at
2 ns instead of 10, and ``make check-clocks`` reports each bus.

Floorplan
---------

The core area is the standard-cell area after scan replacement, taps
included, plus 2.28 mm2 of SRAM, over the starting utilization of 46%.
The figures of the trial synthesis and the die that follows are recorded in
``runs/``.

The SRAM field is two rows of four macros, 4 x 683.1 + 3 x 60 = 2,912 um wide
and 2 x 416.54 + 60 = 893 um tall, in the middle of the core.
Channel 0's banks take the west two columns and channel 1's the east two.
All macros keep port 0 (writes) on their bottom and left edges and port 1
(reads) on their top and right edges; alternate columns are mirrored, so that
the 60 um channel between a column pair serves one port.
The lower row's write ports face the south band and its read ports the
channel between the rows; the upper row's write ports face that channel and
its read ports the north band.

* The south band holds both channels' sequencer, skid, encoder, crossbar and
  packer, channel 0 in the west half and channel 1 in the east half, each
  above its own 641 flag pins. The 1,280 flags never leave this band.
  The gates of each group's 16-input OR are placed beside the group's flag
  pins after global placement, and the group-occupancy register at the
  middle of its loads, beside the encoder. The OR's output therefore crosses
  the band in the flags' input path, whose budget is derived under
  "Encoder loop and stall".
* The north band holds the readers, the merger and the ``csi_*`` registers
  beside their pins. Global placement pulls part of this logic towards the
  writers it crosses to, so after it the link_clk registers and their logic
  in the south band are moved into a strip 160 um high at the foot of the
  north band, each at its own x, spread evenly over the strip's height in
  their old order. A strip of 40 um was filled to full density above
  channel 0's upper banks, and the ECO's route knotted there.
* Each SRAM signal input has a buffer just outside the halo, in line with its
  pin, so that no long wire ends on a macro pin.
* The core_clk gates and the timestamp sit at the top of the south band at
  its centre. Clock, reset and test pins are on the west edge, the ring node
  and its pins on the east edge.

Signals use met1 to met4.
Power is a met4 and met5 mesh, with met5 straps over the macros down to
their met4 rings, fed only at met5 pins on the west and east edges.

Power and IR drop
-----------------

Static drop is held to 2% of the supply per rail, 36 mV at 1.8 V, with
4 mW for each SRAM.
The drop of the block and the chip's drop to the strap ends add, so the block
is measured with its supply at the west and east ends of every met5 strap,
and the chip takes the rest of the 2% (integration notes, "Power").

Scan
----

Flip-flops are replaced by mux-D scan flip-flops and the clock gates carry a
test enable.
About 16 chains, none longer than 1,000 flip-flops, each inside one clock
domain, are stitched by location after global placement.
Synchronizer and clock-control flip-flops stay out of the chains.

Protocol models
---------------

Two Murphi models were checked before the RTL of their units was written,
and their findings are part of this plan.
``make model`` runs both; each finishes in well under a minute.

The sequencer model follows the stall and skid pipeline cycle by cycle: an
array that stops three cycles after it samples stall and may leave gaps, the
input register, the four-entry skid, an encoder busy for 1 to 10 cycles a
segment, FIFO freezes at any cycle and the hold input.
It settled these rules:

* Stall is raised when the segments held after this edge, plus the most that
  can still arrive, exceed five, the skid and the input register together.
  The most that can still arrive counts every edge at which the array may
  still launch and the rows already requested. A freeze can hold the encoder
  at any cycle, so no later drain is counted on.
* A row is requested only if the same count, with the new row included, fits
  in five. Without this check the model lost a segment.
* The queue of requested rows waiting for their header is three deep, which a
  freeze before the first header needs.

It leaves out reset and the restart window, run, frames and word contents.
Its seven counterexamples, met while the rules were settled, are replayed by
the bench runs ``reset_core`` and ``pending``.

The FIFO model follows the commit handshake, the Gray beat count and the reset
bridge between core_clk and link_clk, with every crossing bit sampled on its
own, the clocks in any ratio and one reset of each side at any time.
It settled these rules:

* The reader uses a captured commit pointer only four link edges after the
  capture, and only if it is still live, so that a core reset that tears the
  held pointer takes the link side out of live first.
* Each side catches the other side's reset asynchronously, sends ready and
  echoes the other side's ready. It goes live only when the other side is
  ready and has seen this side ready.
* The catcher of the other side's reset also holds this side's bridge
  flip-flops in reset. Without it a ready that dropped for a cycle or two rose
  again on an echo sent before the other side saw the drop, and the writer
  overwrote an unread word.

It leaves out word contents, the SRAM timing (space returns two edges early),
the merger, rows of more than one word, the 32-word space margin, the restart
pulse and a second reset of one side.
Its counterexamples are replayed by the bench runs ``reset_core`` and
``reset_link``.

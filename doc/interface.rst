Frostfish-EVR interface specification
=====================================

Frostfish-EVR is the event readout of a 1280 x 720 stacked event-vision sensor.
It scans the two halves of the pixel array row by row, turns each row's ON/OFF
change flags into 32-bit event words, buffers them in SRAM and hands them to the
CSI-2 controller, 64 bits per link cycle.
This document states what is seen at the block's ports and registers.
It is the reference for the testbench and the reference model, and everything
that verification needs is given here once.

Channel 0 reads the upper array half (rows 0 to 359 of the sensor) and channel 1
the lower half.
The two channels are independent except for the rate, the timestamp and the
output port, which they share.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - used by
   * - ``fast_clk``
     - sensor PLL
     - 11.111
     - core_clk in high rate
   * - ``ref_clk``
     - oscillator pad, asynchronous
     - 41.667
     - microsecond tick, core_clk in low rate
   * - ``core_clk``
     - glitch-free multiplexer inside the block
     - 11.111 high, 41.667 low, 40 shift
     - both channels up to the SRAM write ports, forwarded as ``arr_clk``
   * - ``link_clk``
     - CSI-2 controller, asynchronous
     - 10.667
     - SRAM read ports, output merger, ``csi_*``
   * - ``ring_clk``
     - register ring, asynchronous
     - 100
     - ring node, ``ring_*``
   * - ``scan_clk``
     - test pin
     - 40
     - every register in scan shift

The block has three modes.
In high rate (``func_high``) core_clk runs from fast_clk.
In low rate (``func_low``) core_clk runs from ref_clk, and fast_clk may be
stopped, so that the sensor's PLL can be turned off for always-on motion
detection.
In scan shift (``scan_shift``, ``test_mode`` = 1, ``scan_en`` = 1) every
register is clocked by scan_clk, except the flip-flops of the core_clk
multiplexer itself.
``test_mode`` and ``scan_en`` are 0 in both functional modes and are static
within a mode.
With ``test_mode`` high and ``scan_en`` low the block captures: every register,
the link and ring domains and the timestamp included, is clocked by scan_clk,
``arr_clk`` is scan_clk, and each reset follows its pin without its
synchronizer.
As in scan shift, the flip-flops of the core_clk multiplexer stay on fast_clk
and ref_clk.
The settings exchange waits on them, so ref_clk must run in capture.
The ports then behave as in a functional mode, counted in scan_clk cycles.

``arr_clk`` is core_clk forwarded to the array.
Every array port is timed against ``arr_clk``, so the array sees one clock
whatever the rate.

Ports
-----

Array interface (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``N`` is 0 or 1, the channel.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - timing
     - function
   * - ``arr_clk``
     - out
     - 1
     -
     - core_clk, forwarded
   * - ``arrN_row_req``
     - out
     - 1
     - 4.4 ns before arr_clk
     - requests the row on ``arrN_row_addr``
   * - ``arrN_row_addr``
     - out
     - 9
     - 4.4 ns before arr_clk
     - row 0 to 359 of the half, zero when ``arrN_row_req`` is low
   * - ``arrN_stall``
     - out
     - 1
     - 4.4 ns before arr_clk
     - asks the array to stop sending segments
   * - ``arrN_seg_valid``
     - in
     - 1
     - 6.0 ns after arr_clk
     - ``arrN_flags`` hold a segment
   * - ``arrN_flags``
     - in
     - 640
     - 6.0 ns after arr_clk
     - one segment: bit ``c`` is the ON flag and bit ``320 + c`` the OFF flag
       of column ``c`` of the segment (``c`` = 0 to 319)

Output port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - timing
     - function
   * - ``csi_pull``
     - in
     - 1
     - 4.3 ns after link_clk
     - pulls one beat
   * - ``csi_valid``
     - out
     - 1
     - 5.3 ns before link_clk
     - the beat holds two words
   * - ``csi_data``
     - out
     - 64
     - 5.3 ns before link_clk
     - first word in bits 31:0, second word in bits 63:32; zero when
       ``csi_valid`` is low
   * - ``link_rst_n``
     - in
     - 1
     - asynchronous
     - resets the link domain

Register ring (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - timing
     - function
   * - ``ring_in_valid``
     - in
     - 1
     - 45 ns after ring_clk
     - ``ring_in_data`` holds a byte
   * - ``ring_in_data``
     - in
     - 8
     - 45 ns after ring_clk
     - byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - 45 ns before ring_clk
     - ``ring_out_data`` holds a byte
   * - ``ring_out_data``
     - out
     - 8
     - 45 ns before ring_clk
     - byte to the next node, zero when ``ring_out_valid`` is low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - resets the ring domain

Clocks, reset and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``fast_clk``, ``ref_clk``, ``link_clk``, ``ring_clk``, ``scan_clk``
     - in
     - 1 each
     - clocks
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset of the core_clk and ref_clk domains
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift, else 0
   * - ``scan_en``
     - in
     - 1
     - 1 in scan shift, else 0
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, 10 ns after scan_clk in scan shift
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 10 ns before scan_clk in scan shift; low in the
       RTL, driven by the chains once they are stitched

Chains 0 to 12 hold the core_clk flops, chain 13 the link domain's, chain 14
the ref domain's and chain 15 the ring domain's. In the functional modes
``scan_en`` is low, ``scan_in`` is ignored and ``scan_out`` follows the last
flop of its chain; the constraints time each such port against its chain's
own clock, with 1 ns outside the block.

Every reset is active low, asserted asynchronously and released through a
synchronizer of its own domain.

Array protocol
--------------

All array ports change just after a rising edge of ``arr_clk`` and are sampled
at the next rising edge.
A row takes one row-select cycle and four segment cycles.

* The block requests a row by driving ``arrN_row_req`` high for one cycle with
  the row number on ``arrN_row_addr``.
* A request sampled at edge ``k`` is queued in the array.
  The array sends the four segments of each queued row in order (segment 0
  holds columns 0 to 319 of the row, segment 3 columns 960 to 1279), one per
  cycle, with ``arrN_seg_valid`` high.
  The first segment of a row is launched no earlier than edge ``k + 1``.
* The array may launch a segment at edge ``j`` only if ``arrN_stall`` was low
  when it was sampled at edge ``j - 3``.
  So the array stops three cycles after it sees stall, and starts again three
  cycles after it sees stall low.
  The array may also leave gaps on its own.
* The block never has more than two rows outstanding (requested and not yet
  fully received), so the array needs to queue one row beyond the one it is
  sending.
  A row counts as received at the edge that samples its last segment.
* Without stalls and gaps a row takes five cycles: the block requests the next
  row in the cycle after the array launches segment 3 of the current one.

Every segment sent by the array is taken, whatever the state of the block:
the stall is raised early enough that the block has room for all segments that
can still arrive.

Each channel scans rows 0 to 359 of its half in order and then starts again at
row 0.
A pass over the 360 rows is a frame.
With empty rows a frame takes 1,800 core cycles, which is 20 us in high rate
and 75 us in low rate.
The two channels request their rows independently.

Event words
-----------

Every word is 32 bits, with its type in bits 31:30.
Bit 29 is the channel (0 upper half, 1 lower half) in every word but the pad.

.. list-table:: Row header (type 01)
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 01
   * - 29
     - channel
   * - 28:20
     - row, 0 to 359
   * - 19
     - frame start
   * - 18:16
     - 0
   * - 15:0
     - timestamp, low half, in microseconds

.. list-table:: Time-high word (type 10)
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 10
   * - 29
     - channel
   * - 28:16
     - 0
   * - 15:0
     - timestamp, high half

.. list-table:: Vector word (type 11)
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 11
   * - 29
     - channel
   * - 28
     - polarity, 0 ON, 1 OFF
   * - 27:21
     - group ``x``, 0 to 79; the word covers columns ``16x`` to ``16x + 15``
       of the row
   * - 20:16
     - 0
   * - 15:0
     - mask; bit ``i`` is the flag of column ``16x + i``

The pad word is all zeros (type 00).
It is written only by the output merger, as the second word of a beat.

A group vector is the 16 flags of one polarity in one group of 16 columns.
It is non-empty when any of its flags is set.

Words of a row
~~~~~~~~~~~~~~

Each channel turns every row that holds at least one set flag into this
sequence of words:

1. a time-high word, if the high half of the row's timestamp differs from the
   high half of the last row that the channel committed, or if the channel has
   committed no row since its FIFO last restarted;
2. the row header;
3. one vector word for each non-empty group vector, in order of group and, in
   one group, ON before OFF.

A row with no set flag leaves no word at all.

The row's timestamp is the microsecond count sampled once, when the row is
requested.
The count reaches the core through a synchronizer, so the sample is the count
at the fourth core_clk edge before the edge that samples ``arrN_row_req``, or
the previous count if the counter steps at that edge.
The header carries its low half.

The frame start bit marks the first row of a frame that the channel commits.
The mark is armed when the channel forms the header of row 0 and then stays
pending until a row is committed with it, so frames whose early rows are empty
are still marked.
A frame with no event at all leaves no trace, and its mark passes to the first
committed row of a later frame.
Rows of the previous frame that are still in the channel when row 0 is
requested never carry the mark.

Buffering and the output port
-----------------------------

Each channel has a FIFO of 2,048 words.
The words of a row become visible to the link side together, when the row is
committed at its end.
A row that ends with no vector is discarded and never reaches the port.

On an idle port a row leaves soon after its last segment.
Take a row whose segments each hold at most ``SLOTS`` (four) non-empty group
vectors, and whose last segment the array launches at an arr_clk edge by which
every earlier word of both channels has left the port.
If no row of the other channel is committed before it or in the same core
cycle, and ``csi_pull`` is high in every link cycle from that edge on, the beat
that carries the row's first word ends at a link_clk edge at most 7 core
cycles plus 14 link cycles later.

When fewer than 32 words of a FIFO are free, its channel stops extracting,
and the stall rises when the channel's input buffers near full.
No segment and no word is lost.
A FIFO that the link does not drain therefore fills to more than 2,016 words,
of which all but the row in progress are committed.

Pulls
~~~~~

Each ``csi_pull`` sampled high at edge ``k`` of link_clk is answered by one
beat that is valid from just after edge ``k + 5`` to edge ``k + 6``.
The latency is five link cycles and never changes.
If committed words are waiting, the beat carries two of them with
``csi_valid`` high; otherwise ``csi_valid`` is low.
Without a pull, ``csi_valid`` stays low.
A pull may come in every cycle.

Merging the channels
~~~~~~~~~~~~~~~~~~~~

The merger serves one channel at a time.
When it grants a channel, it notes that channel's commit point and sends words
up to it, two per beat, before it offers the port to the other channel.
Both words of a beat come from one channel.
When a grant ends on an odd word, the beat's second word is a pad.
The channels alternate: at the end of a grant the other channel is granted if
it has committed words, else the same channel again if it has.
After a reset of the link domain channel 0 is offered first.

So each channel's words leave in the order in which they were written, a row's
words are never split by the other channel's, and rows of the two channels may
interleave in any order that the alternation gives.

Under sustained pulls, with both FIFOs holding committed rows, at least 1,900
of every 2,000 words on the port are not pads.

Register ring
-------------

The ring carries packets of three bytes, one byte a ring_clk cycle, with
``ring_in_valid`` high for each of them and no gap inside a packet.
A gap ends the packet and discards what was received of it.
Packets may follow each other without a gap.

.. list-table:: Packet
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7
     - 1 read, 0 write
   * - 0
     - 6:4
     - node address; this block is node 1
   * - 0
     - 3:0
     - register
   * - 1
     - 7:0
     - data, bits 7:0
   * - 2
     - 7:0
     - data, bits 15:8

The node passes every byte on one ring_clk cycle later.
A packet for another node passes unchanged.
A write to this node is applied and passed on unchanged, so the ring master
sees its echo.
A read of this node passes on with bytes 1 and 2 replaced by the register's
value.
A read that a gap cuts after byte 1 has already had byte 1 replaced, as in a
whole read.
An unused register reads as zero and ignores writes.
The ring never waits: a write lands in the node's register file at once.

.. list-table:: Registers
   :header-rows: 1

   * - register
     - name
     - access
     - reset
     - fields
   * - 0
     - CONTROL
     - read/write
     - 0x0000
     - bit 0 ``run``: scan the array; bit 1 ``rate``: 1 high, 0 low;
       bits 15:2 read as zero
   * - 1
     - STATUS
     - read only
     - 0x0002
     - bit 0: the active rate (1 high); bit 1 ``pending``: a CONTROL write
       is not yet applied; bit 2: the scan is running
   * - 2
     - TIME_LOW
     - read/write
     - 0x0000
     - low half of the timestamp preset
   * - 3
     - TIME_HIGH
     - read/write
     - 0x0000
     - high half of the timestamp preset; a write loads the counter
   * - 4
     - IDENT
     - read only
     - 0xEF01
     - block identity

Applying the settings
~~~~~~~~~~~~~~~~~~~~~

CONTROL is copied to the core as a snapshot.
The core requests a snapshot whenever it has applied the previous one, and
applies the run and rate fields at the next row boundary of both channels.
A write therefore takes effect at a row boundary and never stalls the scan or
the ring.
A write and a row boundary that meet in one cycle may take effect at that
boundary or at the next; the order is free.

``pending`` is set by every CONTROL write and cleared once the core has applied
a snapshot taken after the last write.
It is also set while the exchange with the core is not live, that is after
either reset until the first snapshot has been applied.
After ``rst_n`` is asserted, ``pending`` is set at the second ring_clk edge,
however short the pulse.
After ``ring_rst_n`` STATUS reads 0x0002 until the core's first report after
the release, which reaches STATUS no earlier than the tenth ring_clk edge after
the release.
STATUS bits 0 and 2 are the core's applied settings as it last reported them,
refreshed with every snapshot request.

When ``run`` falls, each channel stops requesting rows at its next row
boundary.
When it rises, each channel starts a new frame at row 0.

Rate switch
~~~~~~~~~~~

A rate change is applied when both channels are at a row boundary.
Each channel holds its next row request until every segment of its requested
rows has arrived, the core_clk multiplexer switches with both source clocks
running, and scanning resumes on the new clock.
No word is lost, duplicated or reordered.
A rate change requested while a channel is stalled waits until that channel
has reached the end of its row, and ``pending`` stays set meanwhile.

fast_clk may be stopped only while STATUS shows low rate with ``pending``
clear, and must be running again before high rate is written.
The pulse widths of core_clk and ``arr_clk`` are never shorter than those of
the selected source clock, also across a switch.

Timestamp
~~~~~~~~~

A 32-bit counter counts microseconds (24 ref_clk cycles each) from the release
of ``rst_n``.
A write to TIME_HIGH loads the counter with TIME_HIGH and TIME_LOW within 1 us;
TIME_LOW must be written first, and the next write to either register must wait
1 us.
While the load crosses to the core, row samples hold the last count for up to
eight ref_clk cycles.
A reset of either domain within 1 us of a TIME_HIGH write leaves the counter
undefined until the next preset.
The counter wraps from 0xFFFF_FFFF to 0.

Resets
------

Each reset can be used alone.
While the logic behind a port is in reset, that port accepts nothing and sends
nothing.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - while asserted
     - after release
   * - ``rst_n``
     - core_clk and ref_clk domains: both channels' sequencers and pipelines,
       the FIFOs' write sides, the timestamp counter, the core copy of
       CONTROL and the core_clk multiplexer
     - ``arrN_stall`` high, ``arrN_row_req`` low; core_clk runs from ref_clk
       after a pause of at most four ref_clk cycles
     - see below
   * - ``link_rst_n``
     - link domain: the FIFOs' read sides and the merger
     - ``csi_valid`` low, pulls ignored
     - see below
   * - ``ring_rst_n``
     - ring domain: the ring node and its register file
     - ``ring_out_valid`` low, bytes on ``ring_in_*`` neither taken nor passed
     - registers at their reset values

After ``rst_n``:

* The core runs in low rate, with ``run`` low, until it has applied a snapshot
  of CONTROL.
  Low rate is the reset value of every copy of the rate, so a reset never
  selects a stopped fast_clk.
* Stall falls at the third core_clk edge after the release (edge ``s``), and
  the 16 cycles count from that edge.
  For these 16 cycles each channel drives stall low and requests no row, and
  every segment sampled up to edge ``s + 14`` is discarded.
  This lets the array finish a row that the reset interrupted, so that no old
  segment is taken as part of a new row.
  The array itself is not reset by ``rst_n``.
  It must send the rest of the interrupted rows without gaps once it sees
  stall low, so that they end by edge ``s + 12``.
* Scanning then starts at row 0 of a new frame once ``run`` is applied.
* The timestamp restarts at 0.

A reset of either side of a FIFO empties it.
Each side catches the other side's reset asynchronously, so a short reset
pulse is never missed, and both sides then restart together from an empty FIFO
once each has cleared its crossing state and seen the other ready.
Each keeps its port closed until the other side is live again.
Words not yet delivered are lost, and the row being delivered may be cut short.
The link side may still deliver, intact and in order, a few words that it had
read before it saw the reset.
The core side keeps scanning while the link side is in reset or restarting.
Rows requested before the later of the releases of ``rst_n`` and
``link_rst_n``, or within 9 core cycles plus 5 link cycles after it, may be
discarded, and so may the first row requested after these.
Every later row is written.
The first row that it writes afterwards starts with a time-high word.
It may be a row that was requested before the reset, but it is always whole:
a row is written either completely or not at all.
While the link side waits for the core side, pulls are answered with
``csi_valid`` low.

The same reset exchange protects the snapshot exchange between the ring node
and the core.
After either reset no snapshot is requested or loaded until both sides have
confirmed that their handshake state matches.
After ``ring_rst_n`` the core receives the reset values of CONTROL at its next
snapshot, so the scan stops at the next row boundary and the rate returns to
low.

A pull in the first link cycle after ``link_rst_n`` is released gets no beat
with ``csi_valid`` high, because the FIFO is empty.
A ring packet whose byte 0 is sampled at the first or second ring_clk edge
after the release of ``ring_rst_n`` may be lost whole; one that starts at the
third edge or later is handled.
A reset during a rate switch leaves core_clk on ref_clk without a cut pulse.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ring write and a row boundary in one cycle
     - the write is applied at that boundary or the next; either is correct
   * - a commit and a read of one SRAM word
     - cannot happen: a word is read only after its commit has crossed to the
       link side
   * - both channels ready at a grant
     - the channel not served by the last grant is granted
   * - a pull in the first cycle after a reset
     - answered with ``csi_valid`` low, since the FIFO is empty
   * - a rate change while the scan is stalled
     - applied when the stalled channel reaches its row boundary; ``pending``
       stays set until then
   * - a reset during a rate switch
     - ``rst_n`` returns core_clk to ref_clk within four ref_clk cycles without
       a cut pulse;
       ``link_rst_n`` and ``ring_rst_n`` do not affect the switch, but
       ``ring_rst_n`` makes the next snapshot select low rate
   * - ``rst_n`` while segments of a row are still unsent
     - the array sends them after the release, and the block discards them
       during the 16-cycle restart window
   * - a CONTROL write while a switch is waiting
     - the switch in progress completes, and the newer value is applied at the
       next boundary; ``pending`` stays set until then
   * - a ring write in the cycle in which the node copies CONTROL for a
       snapshot, or while the core holds that copy
     - the register file takes the write at once, but the copy keeps the
       value it was taken with; the write is applied with a later snapshot,
       and ``pending`` stays set until then
   * - a read of STATUS in the cycle in which a snapshot updates it
     - both reply bytes come from one sample, which is the value before or
       after the update
   * - a rate write that restores the applied rate before a waiting switch
       has been applied
     - the switch may still be made and then undone at a later boundary, or
       not be made at all; either is correct, and fast_clk must run until
       STATUS shows low rate with ``pending`` clear
   * - two ring writes to the same register before a row boundary
     - the register keeps the second value, and the second value of CONTROL
       is applied; the first is also applied, at an earlier boundary, if a
       snapshot took it before the second write arrived; either is correct.
       Two writes to TIME_HIGH must be 1 us apart (see Timestamp)
   * - a CONTROL write while ``ring_rst_n`` is asserted
     - the packet is neither taken nor passed on, so the write is lost and
       no echo returns
   * - a CONTROL write while ``rst_n`` is asserted
     - the write is taken; it is applied at a row boundary after the 16-cycle
       restart window, once the snapshot exchange is live again, and
       ``pending`` stays set until then
   * - a CONTROL write while ``link_rst_n`` is asserted
     - taken and applied as usual; the link reset does not touch the settings
   * - ``link_rst_n`` asserted with pulls in flight
     - ``csi_valid`` and ``csi_data`` fall at once, a beat on the port is cut,
       and no pull made before or during the reset is answered
   * - ``rst_n`` asserted with pulls in flight
     - each pull is still answered five cycles later: with the words that the
       link side had read before it saw the reset, else with ``csi_valid``
       low until both sides are live again
   * - ``ring_rst_n`` asserted with pulls in flight
     - no effect on the pulls
   * - a full FIFO (fewer than 32 words free) at a row boundary
     - the row that ends is committed whole; the next row's header waits
       until 32 words are free again and keeps the timestamp sampled at the
       row's request; segments that arrive meanwhile wait in the input
       register and the skid, and the stall holds off the array; nothing is
       lost. A rate change or a fall of ``run`` waits meanwhile until the
       segments of the rows already requested have arrived

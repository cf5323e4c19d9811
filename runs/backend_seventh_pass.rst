Back end, seventh pass
======================

Run B7 is the ECO stage on run B6's routed database. The stages up to the
detailed route were taken from B6's release build folder, since the flow's
inputs to them have not changed since commit 1a658e6, and ``make eco``,
then ``make signoff``, ran in that folder on the commits named below.
Timing in the flow's sessions is at ss_100C_1v60 in func_high unless it
says otherwise. Figures that involve an SRAM rest on its typical view and
are estimates.

Extraction rules
----------------

The flow's routed stages were extracted with the platform's single rule
file, and sign-off extracts with the kit's own rules per corner (maximum at
ss, nominal at tt, minimum at ff) and the kit's cut resistances. On one
database the two readings were far apart:

.. list-table:: B6's ``5_route``, func_high at ss, flow session
   :header-rows: 1

   * - extraction
     - WNS (ns)
     - TNS (ns)
     - nets over the slew or capacitance limit
   * - platform rules (``rcx_patterns.rules``)
     - -0.885
     - -63.7
     - 197
   * - kit rules, max, with the kit's cut resistances
     - -2.432
     - -119.9
     - 286 slew and 8 capacitance violations (repair's count)
   * - sign-off (B6)
     - -2.432
     - -119.9
     - 1,173 slew pins, 9 capacitance pins

So every repair after routing had seen the worst nets 1.5 ns too fast.
``flow/parasitics.tcl`` now extracts a routed stage once per corner with the
kit's rules. The extractor rewrites the wires that it reads, and a router
that read such a database later refused some of them (below), so the ECO's
extraction runs in a session of its own (``flow/extract.tcl``) that writes
no database.

Causes read on B6
-----------------

* The worst setup path and the worst slew: ``arr0_flags[326]`` enters at
  x = 52 um, and its input register stands at x = 1,447 um. The buf_16
  after the port buffer drives 846 fF: 3.1 mm of met1 and 1.8 mm of met2 for
  1.1 mm of distance, 3.3 ns of wire at ss and 6.3 ns of slew at the D pin.
  The scan outputs run about 3 mm from their chains' last flops.
* Recovery in scan shift: ``rst_n`` reaches the reset multiplexer at
  (1,777, 1,491) um, 1 mm north of the registers that it resets, and the
  multiplexer's inverter drives 39 buf_16 repeaters strung up to eleven deep
  by the electrical repair (7.1 ns from the inverter to the last bank
  register, against a 10 ns bound from the pin).
* Scan-shift clock arrival at the port registers: scan_clk reaches the ring
  test multiplexer over a short branch, and the link test multiplexer at the
  link pin's corner over a 3 mm net with 22 diodes (1.29 ns slew at the
  multiplexer), so the ring's port registers lie about 2.5 ns before the
  link's at ss.
* The crossbar selects: from ``input_occupancy[0]`` at the west end through
  1.3 mm of buffered wire (1.2 ns) and thirteen gates of the encoder
  (7 ns), about 9.3 ns of data path.

The ECO passes
--------------

.. list-table:: ECO edit passes on B6's ``5_route``, commit 9ba393e, flow
   sessions on the routed stage's extraction
   :header-rows: 1

   * - pass
     - edits
     - before
     - after
   * - setup, func_high, ss
     - slew and capacitance repair (214 resized, 14 buffers), repeaters on
       71 nets (260 cells, clock buffers on the ref_clk, ring_clk, fast_clk
       and scan_clk pin nets), setup repair by sizing (275 resized, 13
       cloned; its buffering found no parasitics to work on), a second slew
       repair (5 resized, 1 buffer)
     - WNS -2.432, TNS -119.9
     - WNS -0.781, TNS -23.9 (crossbar selects)
   * - hold, func_high, ff
     - hold repair
     - hold +0.066
     - no change needed
   * - shift, scan_shift, ss
     - reset repeaters fed from seven branch drivers and two trunks, reset
       multiplexer moved to their centre; clock delay cell ahead of the ring
       test multiplexer's scan input; setup and hold repair (31 hold
       buffers)
     - recovery -1.673, hold -0.855
     - 0.000 (no violation), hold +0.063
   * - shift hold, scan_shift, ff
     - hold repair (4 buffers)
     - hold +0.009
     - hold +0.055

New nets carry no parasitics until they are routed, so the figures after
each pass read those nets without wires (EST-0027).

The passes changed 1,059 cells, among them 260 repeaters, 35 hold buffers,
the 9 cells of the reset distribution and the delay cell.

Routing the changes
-------------------

The first routing pass took the wires off the nets of the changed cells
only and routed those nets around the others' wires. It failed in three
ways before the present form:

* Each edit pass had extracted its input database in its own session and
  written the database back. The router then refused 48 nets at once, SRAM
  pins and reset nets among them::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3313.84, 605.73)
      end=(3317.06, 605.54), layer met3 on net
      clknet_1_0__leaf_core_clk_tap_macro_east_1_net

  The extraction now runs in ``flow/extract.tcl``, which writes no
  database.
* With that fixed, the route of 2,494 nets went from 22,423 violations
  after its first iteration to 8,200 and 6,900. It was stopped to add the
  second slew repair and the clock repeaters.
* The route of 2,664 nets went from 23,267 to 8,671, 7,340 and 4,191, and
  stopped in its fifth iteration, which loses the whole route::

      [ERROR DRT-1231] Pin u_channel1.u_fifo.u_reader.capture_pointer\[35\]_reg/RESET_B
      does not have access point

  The pin's net (net3540, a link reset repeater's) was one that no pass had
  touched, and its access points lay under new wires. Taking that net's
  wire off and starting again, as the earlier form of the stage did, costs
  a route of 30 minutes a time with no bound on the number of such pins.

The routing pass now puts the diodes in first, then takes the wires off
every signal net and routes the whole design again from its global routes,
as the route stage does: 699 gate pins broke the antenna rule on the routed
wires and got a diode each, and 34,734 nets lost their wires.

Detailed route
--------------

The whole route on 14 threads (commit 9ba393e) followed B6's route for
its first iterations and then slowed down:

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
     - 15
   * - B6's route stage
     - 53,365
     - 23,807
     - 21,597
     - 4,492
     - 1,510
     - 762
     - 409
     - 78
     - 20
     - 2
   * - B7's ECO route
     - 58,892
     - 28,280
     - 25,933
     - 7,995
     - 4,611
     - 3,125
     - 1,847
     - 759
     - 317
     - 269

B6's route reached zero at its seventeenth iteration, in 87 minutes. B7's
went on to 138 after its eighteenth iteration, 47 after its twenty-first,
34 after its twenty-seventh and 6 after its thirty-fourth, 210 minutes into
the route, when this record was written. It still had 6 in its thirty-fifth
iteration when the session ended, and since the router writes its wires and
markers only at its end, it left no database. Run B8 routes the same edits in
another form (``backend_eighth_pass.rst``).

What B7 leaves open
-------------------

* B7's route, its hand-off views and its sign-off run. Until they are in,
  the sign-off figures and the pending rows stay B6's.
* The crossbar selects at -0.781 ns in the flow's view after the ECO's
  sizing: the resizer's buffering found no parasitics on the routed stage
  (RSZ-0075), so only sizing and cloning worked on the encoder's thirteen
  gates.
* The ECO route costs a whole detailed route, and more than B6's: 1,059
  changed cells and 699 diodes in a design that B6 had routed at 49%.

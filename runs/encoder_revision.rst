Encoder loop and stall revision
===============================

Run B12's routed worst path at ss in func_high ran from
``u_channel0.u_sequencer.input_occupancy[0]_reg`` into
``u_channel0.u_crossbar.select[90]_reg`` and missed by 0.870 ns::

   u_channel0.u_sequencer.input_occupancy[0]_reg/Q (sedfxbp_2)   1.533   482 fF of wire
   two wire buffers                                                1.14
   source multiplexers, prefix count, picks, index encoding       ~7.5    (an or4_4 alone 1.235)
   library setup time (sdfrbp_2)                                    0.752

The first global routes of a clean rebuild of the frozen RTL showed the
other cones: ``busy_select_reg`` into the select copies (-0.737 ns, 1.95 ns of
buffer chain on one register's 40 loads) and ``expect_base[1]_reg`` into
``arr1_stall_reg`` (-1.129 ns, 18 cells). Sizing had not closed them in six
runs, so the RTL was changed at the causes (plan, "Encoder loop and stall";
commit d3cdbe0). The cycle counts, the skid and the stall response are
unchanged.

Change
------

* One-hot picks (``pick_hit``) into select registers without reset; the
  index encoding and the crossbar's 40:1 multiplexers in the next cycle.
* A busy copy and a skid-empty copy for each four-vector block of the
  encoder's source.
* The flags' 16-input OR as kept NOR2 and NAND2 levels, and the occupancy
  register beside the encoder (``flow/place.tcl``).
* The stall and request decisions formed for each value of the held count
  and chosen by it last.
* The timestamp's Gray decode in five kept XOR levels. On the first
  placement of the revision it was the worst path (-0.295 ns), synthesized
  as a chain of 14 XOR3 gates, 9.66 ns.
* The latency check at age 4.

Function
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off ``lock,design,bench,coverage`` (commit d3cdbe0)
     - bench 12 of 12 runs pass; lines 99.886% (874 of 875), branches
       99.444% (358 of 360)
   * - ``make ci-mutants``
     - whole draw 29 of 30, control 19 of 20; survivors 30 and 100, the same
       mutations as the earlier draw's 7 and 98 (bench_mutant_7.rst,
       bench_mutant_98.rst)
   * - ``make sequencer-equivalence``
     - 4,494 of 4,494 equivalence cells proven against the frozen sequencer;
       with ``>`` made ``>=`` in the new stall compare, 1 cell unproven and
       the target fails
   * - ``make model``
     - sequencer 40,081 states, FIFO 137,467 states, no error
   * - ``make latency-check``
     - words one stage late: no error, bench passes; words two stages late:
       the check's error, bench fails
   * - bench figures
     - empty row 5.00 cycles, pull to data 5, 2,000 words per 1,000 link
       cycles

The first mutants run on the revision left a new survivor, mutant 27, which
inverts bit 2 of the constant in one of the stall compares of channel 1 and
so stalls the array where the rule does not require it::

   27,all,survived,,"rtl/evr_row_sequencer.sv:291: bit 2 of a constant inverted in '5'(count) + 5'(young) > 5'(CAPACITY)', ..."

The bench's ``workload`` run now ends with a cadence check: with pulls in
every link cycle and no array gaps, rows whose segments take 1 to 10
encoder cycles must be requested exactly 1 + the sum of their segments'
cycles apart on both channels, rows 4 to 9 of each pattern of ten. Every
run also checks that stall is high only while a requested segment can still
arrive. The mutant then fails ``workload`` (channel 1's 2/2/2/2 rows 5 to 15
cycles apart against 9) and five other runs, and is caught::

   27,all,caught,test=ring_core_reset,...

The activity of the workload, which the power check uses, now includes the
cadence rows.

Placement
---------

Placement with the flow's nominal estimates at the time, ideal clocks, at
ss in func_high (``3_place_summary.txt``):

.. list-table::
   :header-rows: 1

   * - build
     - core_clk worst
     - failing endpoints
     - worst path
   * - B12, frozen RTL
     - -0.144 ns
     - 26
     - writer's ``used[0]`` into a bank's write address
   * - revision, first form
     - -0.295 ns
     - 87
     - Gray decode into ``time_us``; the skid enables (13 buf_16 in series,
       5.1 ns) and the flags into the occupancy registers behind it
   * - with the kept OR and Gray levels
     - -0.253 ns
     - 36
     - ``encoder_busy`` into the input register's enables
   * - with repair_design to a fanout of 64
     - +0.037 ns
     - 0
     - ``scanning`` into the row records' enables

The encoder paths themselves come to -0.05 ns in the second form and are met
in the third. No flag path into an occupancy register is among the failing
endpoints of the second and third forms.

First global route
------------------

The first form of the revision selected each mask bit by a 40-input AND-OR
of the one-hot select and the segment's column bits. The first global route
of its placed and clock-routed database (parasitic estimates per corner,
flag cones at their pins, fanout limit 64) ran its 50 overflow iterations
and stopped::

   met1     789597   321754   40.75%    8 /  1 / 1150
   met2     789871   334446   42.34%    1 /  5 / 2344
   met3     716562   222733   31.08%    8 /  1 / 1510
   met4     452112    72448   16.02%    1 /  3 /  762
   Total   2748142   951381   34.62%   18 / 10 / 5766
   [INFO GRT-0018] Total wirelength: 8326885 um
   [ERROR GRT-0116] Global routing finished with congestion.

B12's first global route had no overflow and 5.45 m of wire. The
overflowing gcells lay over both crossbars (x 1,000 to 1,250 um and 2,500 to
2,750 um, y below 400 um), and the nets named in them were mostly the
crossbars' ``select_hit`` (4,272 mentions) and ``column`` (3,981) nets: each
mask bit's AND-OR needs all 40 select wires of its slot, where a
multiplexer tree needs six. The crossbar now encodes the index from the
one-hot registers and keeps the 40:1 multiplexers, so the encoding still
leaves the encoder's cycle.

Not run here: gate-level simulation, equivalence, crossings, four-state and
scan checks on the revision's netlists, which need the routed database of a
clean run.

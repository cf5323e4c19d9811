Bench check for mutant 98
=========================

Mutant 98 of the control draw sticks bit 0 of the lane index in the
condition ``word_valid[lane]`` of channel 1's FIFO writer
(``rtl/evr_fifo_writer.sv``, bank writes). A bank whose lane is 1 or 3 is
then also written when only the lane below it holds a word, so a stale lane
lands one or three words ahead of the write pointer. Every real word still
goes to its own position, and the stray slot takes its real word before it
is committed. Extraction stops with 32 words free, so the ports show no
difference, as the fourth pass found.

Check tried
-----------

A monitor of the eight SRAM write ports (``csb0`` and ``addr0`` of each
``u_macro``, sampled on its ``clk0``) was added to a scratch copy of the
bench. For each channel, the banks written in one core cycle must hold
consecutive word positions (address times 4 plus bank). They must start
where the previous write cycle ended, or at that cycle's start when a row
ended without a vector and was discarded, or at position 0 after a reset of
either FIFO side. A discarded row has only its header cycle, which holds the
header and any time-high word, so its rewind always goes back to the start
of the last write cycle.

The mutation was applied by hand to the writer in a second scratch copy,
for both channels, with the writer's assertions removed as they are in the
mutant runs.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``--only bench``, RTL, bench as committed
     - 12 of 12 pass, 40.8 s, 4.3 s of simulation
   * - ``--only bench``, RTL, with the monitor
     - 12 of 12 pass, 41.1 s, 5.1 s of simulation; 232 to 14,987 write
       cycles checked per channel and run
   * - ``--only bench``, mutated writer, with the monitor
     - 12 of 12 fail, the first at 1.86 to 7.42 us into the run
   * - ``--only design``, with the monitor
     - fails on ``bench/inside``
   * - ``--only mutants``, with the monitor
     - error, the bench does not build

The lines from these runs::

   BENCH FAIL 7423.448 ns: channel 1: 2 words written from position 3, the last write cycle covered 2 to 3
   fail bench/inside: 5 places where the bench reaches inside the design: tb/frostfish_evr_tb.sv:497 dut.u_channel0, ...
   error run: the bench does not build: %Error: tb/frostfish_evr_tb.sv:497:26: Can't find definition of 'u_channel0' in dotted scope/variable: 'dut.u_channel0'

Why the bench stays as it is
----------------------------

The sign-off command allows the bench no reference inside ``dut``, and CI
runs that rule with the design check. The mutant runs also cannot build such
a bench, because they simulate the RTL as Yosys writes it back, flattened,
where each macro is one escaped name
(``\u_channel0.u_fifo.g_bank[0].u_bank.u_macro``). The gate-level runs
flatten the netlist again and name it
``\u_u_channel0.u_fifo.g_bank[0].u_bank.u_macro``. No define tells the three
builds apart. The monitor would therefore make the design, mutants and
gatesim checks fail while killing the mutant only in a plain RTL run.

The writer's own assertion, that every cycle writes as many banks as it has
words, already catches the mutation in an RTL simulation (``bank writes 1100
for 1 words`` in all 12 runs). The mutant runs leave assertions out, so
mutant 98 survives there.

Mutant 98 stays a survivor. The control draw stands at 19 of 20 against a
bar of 14, and the whole draw at 29 of 30, where mutant 7 (the never-reset
``occupancy_from_skid``) also survives. The gate-level runs were not run
with the monitor, and their names were read from the flat netlist of an
earlier gatesim run.

Revised RTL
-----------

In the draw of the revised RTL (encoder loop and stall revision) the same
mutation of channel 1's FIFO writer is mutant 100 of the control draw, and it
survives for the reasons above, since the writer did not change::

   100,control,survived,,"rtl/evr_fifo_writer.sv:150: bit 0 of '2'(bank) - write_pointer[1:0]' stuck at 0 as the condition of 'word_valid[lane]', in the logic of u_channel1.u_fifo.u_writer.bank_address (Yosys's $bmux, pin S, bit 0 of 2)"

The control draw scores 19 of 20.

Bench check for mutant 7
========================

Mutant 7 of the whole draw takes the reset off ``occupancy_from_skid`` in
channel 1's sequencer (``rtl/evr_row_sequencer.sv``, the skid control
registers). In the RTL that the mutant runs simulate, the register's reset
input is tied inactive, so it still loads ``skid_count_next != 0`` at every
core_clk edge, in reset or not. The proof that replaces an equivalent mutant
gave no verdict within its 20 s CPU limit and left an empty log, so the
mutant counts as a survivor::

   7,all,survived,,rtl/evr_row_sequencer.sv:169: u_channel1.u_sequencer.occupancy_from_skid is never reset

The mutant is equivalent at the ports, and the bench stays as it is.

Why no port sees it
-------------------

While the core reset is asserted, ``skid_count``, ``from_skid``,
``input_held``, ``pin_valid`` and ``scanning`` hold their reset values. Then
``pop`` and ``push`` are low and ``skid_count_next`` is 0, so the first
core_clk edge inside the reset loads the reset value. ``evr_reset_sync``
releases the core reset on the second core_clk edge after ``rst_n`` rises, so
in both functional modes at least two edges fall inside every reset, and the
mutant equals the design from the release on. The stale value lasts only from
the assertion to the first edge inside the reset. In that time the encoder,
crossbar, packer and FIFO writer are held by the same reset, the array
outputs come from reset registers, and no register without reset takes
``head_occupancy``.

The stale value can outlive a reset only in capture (``test_mode`` high,
``scan_en`` low), where ``rst_n`` bypasses its synchronizer. A pulse between
two scan_clk edges then leaves the mutant selecting ``skid_head_occupancy``
for the first cycle after the release. In that cycle ``header_due`` is 1 and
no row is recorded, so ``load`` is low, the encoder is not busy and no pick is
valid. Only ``pick_vector``, which ``pick_enable`` does not gate, changes. It
reaches the crossbar selects at the next edge, ``mask`` and ``mask_vector``
at the one after, and the packer's ``word_data`` at the third, each time with
``word_valid`` low. The FIFO writer stores a lane only when ``row_writing``
and ``word_valid[lane]`` are high, so the difference ends there. A form that
holds the register through the reset, instead of loading it, ends the same
way after every reset.

Runs
----

A scratch copy of the bench got two extra tests and a trace of every block
output at every arr_clk, link and ring edge. The first test asserts ``rst_n``
12 times in high rate, each time while channel 1's skid holds segments whose
head occupancy differs from the input register's, for 3, 6, 60 and 300 ns
starting 0.5, 3.0 and 9.5 ns after an arr_clk edge, with a pull in every
link cycle. The second enters capture and pulses ``rst_n`` 12 times for 4 to
15 ns between two scan_clk edges, under the same condition. The copy reached
inside the design to wait for that condition, so it cannot stand in the
bench. It was run with the design and with both mutant forms, each on all 14
tests.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``--only design,bench``, RTL and bench as committed, first run
     - design 14 of 14, bench 12 of 12 pass, 33.6 s, 4.2 s of simulation
   * - ``--only design,bench``, RTL and bench as committed, last run
     - design 14 of 14, bench 12 of 12 pass, 63 s, 7.5 s of simulation
   * - ``--only design,bench``, mutation made by hand in channel 1's
       sequencer, that file's assertions removed
     - design 14 of 14, bench 12 of 12 pass, 54 s, 8.3 s of simulation
   * - scratch bench, design against the lost reset, 14 tests
     - none of 297,491 port samples differs. Inside the block the values
       differ only in reset, and in capture for a few cycles after the
       release with ``word_valid`` low
   * - scratch bench, design against the held register, 14 tests
     - none of 297,491 port samples differs. Inside the block the values
       differ for a few cycles after each release, always with
       ``word_valid`` low

Each ``--only design,bench`` run began from an empty output folder and
shared the machine with a detailed route. Their times differ with the load,
since the bench is the same in all three.

The lines of the mutant's run::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        19 of 19 items passed, 54 s

What was not run
----------------

The mutants check was not run again, since neither the bench nor the RTL
changed. The whole draw therefore stays at 29 of 30 against a bar of 26,
with mutant 7 its survivor. The gate-level runs were not repeated.

Revised RTL
-----------

The encoder loop and stall revision changed the RTL, and with it the
mutants' draw. The same mutation of channel 1's sequencer is mutant 30 of
the new draw, and it survives for the reasons above: the revision keeps the
register, its load and the reset's two edges, and the picks that reach the
crossbar are now one-hot (``pick_hit``) but are still gated by
``pick_valid``, which is low in that cycle::

   30,all,survived,,rtl/evr_row_sequencer.sv:185: u_channel1.u_sequencer.occupancy_from_skid is never reset

The whole draw of the revised RTL scores 29 of 30 with the bench of the
same commit (``make ci-mutants``).

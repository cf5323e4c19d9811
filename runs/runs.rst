Runs
====

One row per run of the flow that decided something. WNS and TNS are setup
figures in func_high at ss_100C_1v60 with 5% OCV and ideal clocks, in ns,
for the worst clock. Area is the standard-cell area after placement,
without the SRAMs. Records: ``trial_synthesis.rst`` for T1, T2 and P5,
``placement_timing.rst`` for P2 to P8, ``backend_first_pass.rst`` for B1,
``backend_second_pass.rst`` for X45, X50R and B2, ``backend_third_pass.rst``
for B3, ``backend_fourth_pass.rst`` for B4, ``backend_fifth_pass.rst`` for
B5, ``backend_sixth_pass.rst`` for B6, ``backend_seventh_pass.rst`` for B7, ``backend_eighth_pass.rst`` for B8,
``backend_ninth_pass.rst`` for B9, ``backend_tenth_pass.rst`` for B10, ``backend_eleventh_pass.rst`` for B11
``backend_twelfth_pass.rst`` for B12 and ``backend_thirteenth_pass.rst``
for B13 and B14, and ``backend_fifteenth_pass.rst`` for B15 and B16.
``encoder_revision.rst`` records the RTL revision after
B12, ``antenna_map_b12.rst`` maps B12's antenna nets and
``eco_route_changed_nets.rst`` the route of one ECO's changed nets among
kept wires.
The surviving mutants have records of their own, ``bench_mutant_7.rst`` and
``bench_mutant_98.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells / area
   * - T1
     - 4255c1e
     - synthesis, SLOTS 2
     - 
     - 
     - 
     - 
     - 
     - 21,673 / 410,309 um2
   * - T2
     - 4255c1e
     - synthesis, SLOTS 4
     - 
     - 
     - 
     - 
     - 
     - 24,939 / 445,248 um2
   * - P2
     - cac32e5
     - placement
     - -2.617 (core_clk)
     - -1625.8
     - not run
     - not run
     - not run
     - 25,040
   * - P3
     - 4255c1e
     - placement
     - -0.985 (link_clk)
     - -12.3
     - not run
     - not run
     - not run
     - 
   * - P4
     - 578bad5
     - placement
     - -1.231 (core_clk)
     - -23.5
     - not run
     - not run
     - not run
     - 
   * - P5
     - f80dcbd
     - placement
     - -1.177 (core_clk)
     - -18.9
     - not run
     - not run
     - not run
     - 25,040
   * - P6
     - 0da1ece
     - placement
     - -0.653 (link_clk)
     - -0.65
     - not run
     - not run
     - not run
     - 25,209
   * - P7
     - 2ef5425
     - placement
     - +0.001 (core_clk)
     - 0
     - not run
     - not run
     - not run
     - 25,391
   * - P8
     - 2ef5425 RTL, channel blockages
     - placement, trial global route
     - -0.141 (core_clk)
     - -0.54
     - not run
     - 60 (no clock tree, no scan)
     - not run
     - 25,391
   * - B1
     - 0da1ece
     - clock tree and repair (4_cts), global route not converged
     - -0.999 (core_clk)
     - -7.55
     - +0.050 (scan_shift, ff)
     - 4,579 after three passes
     - not run
     - 
   * - X45
     - 2ef5425 RTL, flow of f2cd2c9 before its tree changes, density 0.45
     - global route, no overflow; detailed route stopped after one pass
     - -1.929 (both corners loaded, not comparable)
     - -95.2
     - not read
     - 0 after 31 passes
     - 55,096 after the first pass
     - 
   * - X50R
     - as X45, density 0.50, routability-driven
     - global route, no overflow
     - -1.806 (both corners loaded, not comparable)
     - -123.7
     - not read
     - 0 after 48 passes
     - not run
     - 
   * - B2
     - 2ef5425 RTL, flow of 5e47a47
     - GDS and a whole sign-off run (SIGNOFF FAIL, 22 checks pass)
     - -0.038 after the tree; -3.906 at global route; -5.466 routed (sign-off, func_high, ss)
     - -0.105; -1,020; -1,550 routed
     - -1.525 routed (ss); removal -1.589
     - 0
     - 0 router violations; 1 npc.2 marker in DRC; 4 antenna nets
     - 51,072 placed instances, 730,090 um2 of cells, 49.1% utilization
   * - B3
     - 2ef5425 RTL, flow of a806d23
     - GDS and a whole sign-off run (SIGNOFF FAIL, 24 checks pass)
     - -0.153 placed; -0.036 after the tree; -1.071 at global route; -2.103 routed (sign-off, func_high, ss)
     - -0.176 after the tree; -39.9 at global route; -76.5 routed
     - -1.713 (scan_shift, ss); removal -0.063 (tt) routed
     - 0
     - 0 router violations; DRC clean; 2 antenna nets
     - 49.2% utilization routed
   * - B4
     - 2ef5425 RTL, flow of f594b9d
     - detailed route (antenna rounds still running); a whole sign-off run on the first routed database
     - -0.144 placed; -0.037 after the tree; -3.092 at global route; -6.564 routed (sign-off, func_high, ss)
     - -0.152 after the tree; -134.6 at global route
     - func_high passes; -0.154 (scan_shift, ff); recovery -3.849 (scan_shift, ss) routed
     - 0
     - 0 router violations; 2 npc.2 markers; 491 antenna nets before the rounds
     - 3,063,929 um2 with the SRAMs at global route (49%)
   * - B5
     - 2ef5425 RTL, flow of 63b6814 (stages to the tree bit for bit B4's, rebuilt from a clean clone at 057f851)
     - global route; stopped in the reroute of its final-route diodes (over 90 minutes), no detailed route
     - -3.107 on the final global routes, -1.778 after slew and capacitance repair on them
     - -129.0, then -115.3 at global route
     - not measured
     - 0
     - not reached; 1,552 antenna nets on the final routes got 750 jumpers and 4,871 diodes
     - 311 buffers and 329 resized cells from the repair on the final routes
   * - B6
     - 2ef5425 RTL, flow of 1a658e6 (release run, ``make signoff`` in a clean clone; stages to the tree built at ce7cb4b from the empty build folder)
     - GDS, hand-off views and a whole sign-off run (SIGNOFF FAIL, 24 checks pass); release 1.0
     - -0.039 after the tree; -1.201 at global route (expect_base into arr1_stall); -2.432 routed (sign-off, func_high, ss; one flag net); -1.234 in func_low
     - -0.159 after the tree; -90.4 at global route; -119.9 routed
     - func_high and func_low pass; -0.158 / -0.248 / -0.218 (scan_shift, ss / tt / ff); recovery -1.693 (scan_shift, ss)
     - 0
     - 0 router violations after 87 minutes; DRC 0 markers; 696 antenna nets (7,587 diodes on the first routes)
     - 3,084,280 um2 with the SRAMs at global route (49%)
   * - B7
     - 2ef5425 RTL, B6's stages to the detailed route, ECO stage of 9ba393e
     - ECO edit passes; its detailed route of every net held 6 violations from its thirty-first iteration and ended with the session in its thirty-fifth, leaving no database
     - -2.432 on B6's routed stage with the kit's extraction rules (-0.885 with the platform's); -0.781 after the ECO's repairs, before its route (crossbar selects)
     - -119.9, then -23.9
     - scan shift ss +0.063, ff +0.055, func_high ff +0.066 after the repairs, before the route
     - 
     - 58,892 violations after the route's first iteration, 269 after its fifteenth, 34 after its twenty-seventh, 6 after its thirty-fourth; 699 diodes beside the gate pins that broke the antenna rule on B6's wires
     - 1,059 cells changed, 260 repeaters
   * - B8
     - 181ee60
     - ECO route's first round on B6's routed database, sign-off in a clone
     - -1.357 (sign-off)
     - -67.06
     - -0.011 (scan shift, ff)
     - 
     - 239 router violations; 66 DRC markers, 28 LVS shorts
     - 1,059 cells changed, 699 diodes
   * - B9
     - fa503fa, on B6's routed database (rebuilt at fa503fa on a new machine, with B6's figures at every stage)
     - ECO edit passes with the changed cells fitted into their rows; two forms of its route stopped unfinished (changed nets: 1,649 violations after iteration 10; every net: 186 after iteration 23), no database
     - -0.781 after the ECO's repairs, before its route (flow's view)
     - -23.9
     - scan shift ff +0.055 after the repairs, before the route
     - 
     - knots in the same two places as B8's
     - 1,382 cells changed, 692 diodes
   * - B10
     - 451e765 (placement from d6ba8c3 with the 160 um link strip, ECO route of every net, antenna pass without rounds)
     - GDS, hand-off views and a whole sign-off run in a clone (SIGNOFF FAIL, 22 checks pass; routing, lvs and clocks failed only on emptied pending rows)
     - -0.041 after the tree; -1.129 at global route; -0.499 after the ECO's repairs (flow's view); -1.546 routed (sign-off, func_high, ss); -0.016 in func_low
     - -0.158 after the tree; -76.7 at global route; -75.23 routed
     - -0.012 (scan shift, ff, csi_pull); recovery passes
     - 0
     - 0 router violations on the routed stage (12 iterations) and after the ECO's route (iteration 48); DRC clean, LVS passes; 308 antenna nets
     - 1,185 cells changed, 717 diodes; cell area 751,402 um2 (sign-off figure; B6 743,913)
   * - B11
     - 3df41d3, on B10's ECO database (stages up to the ECO's route copied from B10's build)
     - touch passes on the ECO's own extraction, a second route of every net, an antenna round undone; GDS, hand-off views and a whole sign-off run in a clone (SIGNOFF OPEN, 25 checks pass; open: antenna, slack, electrical)
     - -0.016 before the touch passes, 0.000 after (func_low, flow's view); -0.912 routed (sign-off, func_high, ss); +0.026 in func_low
     - -39.21 routed
     - +0.036 (scan shift, ff, scan_in[3]); recovery passes
     - 
     - 0 router violations after the touch route (iteration 21); the changed-nets form and the antenna round did not converge (4,081 after 4 iterations, 2,277 after 20); DRC clean, LVS passes; 210 antenna nets
     - 109 cells touched, 350 diodes; 105 slew pins, no capacitance pin; cell area 752,850 um2 (sign-off figure)
   * - B12
     - 335c2ef, on B10's ECO database (as B11)
     - B11's passes with setup sizing in func_high at ss added, a route of every net, no antenna round; GDS, hand-off views and a whole sign-off run in a clone (SIGNOFF OPEN, 25 checks pass; open: antenna, slack, electrical)
     - -1.085 before the sizing, -0.968 after (flow's view); -0.870 routed (sign-off, func_high, ss); +0.014 in func_low
     - -26.79 routed
     - +0.027 (scan shift, ff, scan_in[3]); recovery passes
     - 
     - 0 router violations after the touch route (iteration 26); DRC clean, LVS passes; 205 antenna nets
     - 261 cells touched, 350 diodes; 125 slew pins, no capacitance pin; cell area 753,380 um2 (sign-off figure)
   * - B13
     - 24929fc, clean clone, empty build folder
     - back end and hand-off in one go (8,980 s and 97 s); the machine was replaced during the sign-off run, which left no figures
     - -0.237 at placement; -0.037 after the tree; -0.867 on the final global routes; -0.816 routed (flow's extraction); -0.114 after the touch pass (flow's view)
     - -55.7 on the final global routes; -44.9 routed
     -
     - 0
     - 0 router violations after the touch route's 17 iterations
     -
   * - B14
     - 8b05550 (RTL and flow of 24929fc), clean clone, empty build folder
     - the whole make signoff in one go, 10,560 s: GDS, hand-off views, signoff run (SIGNOFF FAIL, 25 checks pass; fails: clocks; open: antenna, slack, electrical), check-scan, fourstate and check-floorplan pass, check-clocks fails (core_clk skew 0.875 ns at ss)
     - B13's flow figures again; -0.168 routed (sign-off, func_high, ss; select_hit into the crossbar's mask, 6 endpoints); +0.145 in func_low
     - -0.340 routed
     - +0.034 (scan shift, ff, csi_pull); recovery and removal pass
     - 0
     - 0 router violations after the touch route's 17 iterations; DRC clean, LVS passes; 167 antenna nets
     - 2,903 cells changed by the ECO, 737 by the touch passes, 952 diodes; 55 slew pins, 1 capacitance pin (SRAM dout1[10]); cell area 767,965 um2 (sign-off figure)
   * - B15
     - 487d09d (RTL mended at resets, narrowed bridge exceptions, 2 ns on the beat counts), clean clone, empty build folder
     - the whole make signoff in one go, 9,839 s: signoff run SIGNOFF FAIL, 25 checks pass; fails: clocks (clock-pin slew at tt, 6 pins); open: antenna, slack, electrical; check-clocks fails (channel 0 beat bus skew 2.193 ns in scan shift at ss), check-scan, fourstate and check-floorplan pass
     - placement -0.217, final global routes -0.582, ECO -0.294; -1.024 routed (sign-off, every mode at ss; the read beat count's 2 ns bound over 1.15 mm)
     - -6.19 routed (33 endpoints)
     - +0.074 (ff); recovery and removal pass
     - 0
     - 0 router violations after the touch route's 14 iterations; DRC clean, LVS passes; 167 antenna nets
     - 53 slew and 4 capacitance pins at ss, on the beat counts' repeaters; cell area 761,390 um2; IR 0.895% fed at the strap ends (estimate)
   * - B16
     - 03ba227 (B15 with the beat-count first stages beside their sources), clean clone, empty build folder
     - the whole make signoff in one go, 11,517 s: signoff run SIGNOFF FAIL only on a pending row with nothing under it, repeated on the same build after its removal (see the README); check-scan, fourstate and check-clocks pass, check-floorplan failed on its own narrow rule and passes in its corrected form
     - placement -0.081, final global routes -0.621, ECO -0.020; -0.071 routed (sign-off, func_high, ss; select_hit[65] into mask[24]); +0.161 in func_low
     - -0.212 routed (5 endpoints)
     - +0.063 (ff); recovery and removal pass
     - 0
     - 0 router violations after the touch route's 12 iterations; DRC clean, LVS passes; 152 antenna nets
     - 32 slew pins at ss, no capacitance pin, 6 clock pins over 150 ps at tt; cell area 759,988 um2; IR 0.888% fed at the strap ends (estimate)

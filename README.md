# Frostfish-EVR

Frostfish-EVR is the event readout of a 1280 x 720 stacked event-vision sensor.
It scans the two array halves row by row, turns each row's ON/OFF change flags into 32-bit event words, buffers them in eight 512 x 32 SRAMs and hands them to the CSI-2 controller, 64 bits per link cycle.
It is one flat block in sky130hd at 90 MHz, with three modes (`func_high`, `func_low`, `scan_shift`) to be signed off on one routed layout.

![Routed layout of frostfish_evr](doc/layout.png)

Routed layout of run B6, the release run, with fill, streamed to GDS (RTL of commit 2ef5425, flow of commit 1a658e6; `flow/layout_image.py`, met2 to met4): the SRAM field of two rows of four in the middle, both channels' front ends in the south band above their flag pins, readers and merger in the north band.

## Status

The design is **not signed off**. RTL, bench, models, constraints and the whole flow to GDS are in, and the RTL is frozen at commit 2ef5425 (die 3,715.42 x 1,713.60 um). Run B6, the release run, is `make signoff` from a clean clone with an empty build folder (flow of commit 1a658e6; runs/backend_sixth_pass.rst). At the time of this commit it has passed global routing (-1.201 ns on the final global routes, where B5 had -1.778 ns; the flag paths are out of the worst list) and is in detailed routing; its sign-off figures are not in yet, and the table below still gives run B4's routed figures (flow of commit f594b9d) where B6 has none. Since B5 the SRAM field's clock taps follow the register columns (no clock pin over 150 ps at tt on B6's placement and first global route, core_clk skew 0.310 ns at ss), and the diodes go in on the first global routes only, since a round on the final routes failed in three forms. Records: runs/backend_sixth_pass.rst (B6), runs/backend_fifth_pass.rst (B5), runs/backend_fourth_pass.rst (B4).

| target | limit | measured | source |
|---|---|---|---|
| cells after synthesis (SLOTS 4) | about 36,000 planned, 72,000 ceiling | 25,391 (25,269 as sign-off counts them) | `make synth`, commit 2ef5425; sign-off `size` |
| empty row | at most 5 core cycles | 5.00 | bench `workload`, figure `bench_empty_row_cycles` |
| pull to data | fixed, at most 6 link cycles | 5, constant | bench `workload`, `bench_pull_to_data_cycles` |
| port throughput | at least 1,900 words per 1,000 link cycles | 2,000 | bench `workload`, `bench_port_words_per_kcycle` |
| bench runs on RTL | all pass | 12 of 12 | sign-off `bench`, commit 9f10126 |
| bench on the synthesized and final netlists | all pass, from random and all-ones starts | all pass (B4's first routed netlist, 24 of 24) | sign-off `gatesim` |
| coverage of the RTL | 90% of lines and branches | 99.9% lines, 99.4% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivor 98 in runs/backend_fourth_pass.rst) | sign-off `mutants`, commit 9f10126 |
| four-state reset simulation | no control output unknown after reset | passes on B3's final netlist (400 checks) | `make fourstate` |
| starting utilization | 46% | 46.2%; 49.2% routed (B3) | `make check-floorplan` |
| core outline | near 2:1, long edges south and north | 3,695 x 1,692 um (2.18:1) | floorplan |
| scan chains | about 16, at most 1,000 flops, one clock domain each | 16 chains, at most 760 flops; shift simulation passes through all 16 on B3's final netlist | `make check-scan` |
| global route | no overflow | 0 overflow (B4, B5) | flow log |
| detailed route | no violation | 0 router violations (B4, 82 min) | flow log |
| setup slack, func_high, ss, flow estimates | 0 | B4: -0.144 ns placed; -0.037 ns after the tree; -3.092 ns on the final global routes (flag pins into the occupancy registers). B5: -1.778 ns on the final global routes after slew and capacitance repair there (same tree) | flow logs, commit 63b6814 |
| core_clk skew / insertion | 0.6 / 3.5 ns from the selection's input, every mode and corner | B4 routed: 0.531 / 2.876 ns at ss in func_high, 3.200 ns insertion in scan shift; tt 0.356 / 1.702, ff 0.287 / 1.233 (B3 routed: 1.991 / 4.482 at ss) | `make check-clocks CLOCK_STAGE=5_route_first` |
| link_clk skew / insertion | 0.6 / 3.0 ns | B4 routed: 0.407 / 2.697 ns at ss (B3: 1.060 / 3.497) | same |
| Gray bus skew | 2 ns | B4 routed: 1.180 ns at ss, 1.244 ns in scan shift (B3: 2.054 in func_low) | same |
| antennas | clean | B4 before its antenna rounds: 491 nets (B3 after three rounds: 2 nets into SRAM pins) | sign-off `antenna` |
| routed setup / hold, all modes, ss to ff, extracted, 5% OCV | 0 | B4: setup -6.564 ns (func_high, ss; flag pins into input_occupancy), -2.179 ns (tt), -1.144 ns (func_low, ss); hold passes in func_high, -0.154 ns in scan shift; recovery -3.849 ns in scan shift (B3: setup -2.103 ns, hold -1.143 and -1.713 ns) | sign-off `slack` |
| minimum pulse width, every clock | 0 | met in every mode and corner (B3: +3.82 ns at ss in func_high, func_low and scan_shift, +4.27 ns at tt, +4.26 ns at ff) | sign-off `slack`, `pulse_width` items |
| clock arrival at port registers; clock-pin slew | within 0.5 ns of the mean (more in the slow modes); 150 ps at tt | B4: arrival passes in every mode (B3: 1.59 ns off at ss); slew over 150 ps at tt on 31 of 10,958 clock pins, worst 411 ps | sign-off `clocks` |
| slew and capacitance | Liberty's and the SDC's limits | B4: 2,850 pins over 1 ns slew at ss (flag nets), 63 pins over capacitance; the clock ports and test_mode's net no longer miss (B3: 998 pins, 2 ports) | sign-off `electrical` |
| equivalence, RTL match, structure, crossings | pass | pass (scan_en and test_mode held at 0) | sign-off `equiv`, `rtl`, `structure`, `crossings` |
| DRC, LVS | clean | B4: 2 npc.2 markers (o21ai_0 beside and2_0); LVS passes (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| routing, grid, placement, macros | clean | pass | sign-off |
| power on the workload, tt | reported | passes (B3: 174.1 mW, of which 72.5 mW in the SRAMs, estimate) | sign-off `power` |
| static IR drop | 2% per rail | passes (B3: 0.05%, 0.8 mV, estimate) | sign-off `ir` |
| outline (goal) | at most 6,366,744 um2 | 6,366,743.7 um2 | sign-off `goals` |
| whole sign-off run | SIGNOFF PASS | B4, first routed database: SIGNOFF FAIL, 23 checks pass; antenna, slack, clocks (slew at tt only) and electrical open, drc fails on 2 npc.2, record differs from B3's recorded figures; lvs, routing, grid, macros, placement, power, ir, corners, parasitics, equiv, rtl, structure, crossings, bench, gatesim, coverage and mutants pass (B3: SIGNOFF FAIL) | `signoff run`, commit f594b9d, runs/backend_fourth_pass.rst |

Figures that rest on the SRAMs' timing or power are estimates: the macros have a typical Liberty view only, derated by 10%.

Open items, in the order they are worked: the flag-to-occupancy paths of the sequencer (the first OR of each group is a small gate that drives a long wire to the rest of the tree; B5's repair on the final routes took them to -1.778 ns, and setup repair there could not be routed again; the cones and registers are now placed beside their pins, measured so far only on a trial global route); clock-pin slew at tt on 31 pins (four leaf nets of the SRAM field's taps, each spread over 500 to 1,000 um of bank write registers; the tree needs a tap per SRAM or repeaters on those leaves); recovery of the reset tree in scan shift and scan shift hold (0.15 ns); the antenna rounds after detailed routing, each a whole detailed route; the ECO stage on the routed database (its route of the changed nets does not converge, `make eco`); the 2 npc.2 markers (and2_0 now padded, not yet seen on a routed database); mutant 98, which no test at the ports has killed; and the remaining sign-off misses in `signoff/pending`. Release 1.0 has not been made: no whole `signoff run` has passed, and `make signoff` from a clean clone has not yet run to its end (the one begun on commit 057f851 stopped in global routing; runs/backend_fifth_pass.rst).

## Using the repository

The tools are the machine's: Yosys (with `read_slang`), Verilator, OpenROAD, KLayout, rumur and the `signoff` command, the project's sign-off. The kits are sky130A's `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off's function checks (`signoff run signoff/frostfish_evr.toml --only lock,design,bench,coverage`, then `--only mutants`), then the flow through global placement, the constraint, macro and grid checks in all three modes, the floorplan and scan targets check, and `signoff run --early` on the placed database. The mutants check is repeated once only when signoff 1.6d fails to start its own run script ("Text file busy", a race inside the tool that CI met once); any other outcome stands.

Other targets:

| command | what it does |
|---|---|
| `make synth` / `floorplan` / `pdn` / `global-place` / `place` | the flow stage by stage, into `build/frostfish_evr/` |
| `make bench` | the bench on the RTL through the sign-off |
| `make model` | the two Murphi models (outside CI) |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make scan` / `cts` / `global-route` / `route` / `finish` / `gds` | the back end to `6_final.odb` and `6_final.gds` |
| `make check-clocks` / `check-scan` / `check-floorplan` | clock skew and insertion at every corner, Gray-bus skew; scan chains and shift simulation; floorplan and scan targets |
| `make handoff` | the hand-off views: GDS, LEF with pin antenna data, Liberty per mode and corner, netlists, DEF, SPEF per corner, SDC per mode, and their checks (`make check-handoff`; `doc/handoff.rst`) |
| `make eco` | the ECO stage on the routed database (repair per corner and mode, route of the changed nets); not yet part of the chain to `finish` |
| `make signoff` | outside CI: rebuild to GDS, hand-off views, the whole `signoff run` and the project's own checks, with a summary |
| `make image` / `layout-image` | the placement picture, the routed layout picture |

`NUM_THREADS` sets the thread count of each tool (4 by default). A stage runs again only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `model/evr_reference.sv` | self-checking bench and the word-stream reference model |
| `model/*.m` | Murphi models of the sequencer and of the FIFO protocol |
| `constraints/` | one SDC for the three modes |
| `flow/`, `Makefile` | the flow: setup, synthesis, floorplan, power grid, placement, scan, clock trees, routing, finish, hand-off |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`interface.rst`), plan, review table |
| `runs/` | run table and run records |

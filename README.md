# Frostfish-EVR

Frostfish-EVR is the event readout of a 1280 x 720 stacked event-vision sensor.
It scans the two array halves row by row, turns each row's ON/OFF change flags into 32-bit event words, buffers them in eight 512 x 32 SRAMs and hands them to the CSI-2 controller, 64 bits per link cycle.
It is one flat block in sky130hd at 90 MHz, with three modes (`func_high`, `func_low`, `scan_shift`) to be signed off on one routed layout.

![Routed layout of frostfish_evr](doc/layout.png)

Routed layout of run B10 after the ECO, with fill, streamed to GDS (RTL of commit 2ef5425, flow of commit 451e765; `flow/layout_image.py`, met2 to met4): the SRAM field of two rows of four in the middle, both channels' front ends in the south band above their flag pins, readers and merger in the north band.

## Status

The design is **not signed off**. RTL, bench, models, constraints, the whole flow to GDS and the hand-off views are in, and the RTL is frozen at commit 2ef5425 (die 3,715.42 x 1,713.60 um). **Release 1.0** is the build of commit 1a658e6, made by run B6: `make signoff NUM_THREADS=8` in a clean clone with an empty build folder (13,270 s from its last resumption: back end 7,656 s, hand-off 267 s, sign-off run 4,173 s, check-scan 153 s, fourstate 74 s, check-clocks 904 s, check-floorplan 43 s, all the project's own checks passing; 18,734 s from the clean start, with two global-route forms stopped and fixed on the way; runs/backend_sixth_pass.rst). Its whole `signoff run` says SIGNOFF FAIL: 24 checks pass; antenna, slack, clocks and electrical are open in `signoff/pending`, and drc failed only because the commit's pending list still held the npc.2 row, under which nothing fails (the row is now removed). `signoff run --release` on the same database says SIGNOFF FAIL: the same 24 checks pass, antenna, slack, clocks and electrical fail since the release bars allow nothing open, drc fails on the stale npc.2 row, and record fails because the figures recorded in that commit were run B3's (runs/signoff.csv now holds B6's). The figures below are B6's (flow of commit 1a658e6) unless they name another run; every miss stands in `signoff/pending` with its figure and cause.

Since release 1.0 the routed database goes through an ECO stage in the chain to `finish` (`make eco`, `flow/eco.tcl`, `flow/eco_route.tcl`, `flow/eco_antenna.tcl`): slew, capacitance and setup repair at ss on the routed stage's extraction with the kit's own rules, repeaters on the nets that still break a limit, hold repair at ss and ff in func_high and scan shift with each new hold buffer beside its load, the core reset's repeaters fed in parallel with the reset multiplexer beside them, a clock delay ahead of the ring test multiplexer's scan input, each new or resized cell fitted into its row by shifting its unlocked neighbours, diodes beside the gate pins that break the antenna rule, a detailed route of every signal net in one round of up to 64 iterations, and an antenna pass that can put diodes on the nets the new route made break the rule and route them again with the nets on any markers left (no round by default, see below). Run B8 (flow of commit 181ee60 on B6's routed database, runs/backend_eighth_pass.rst) was the first with an ECO route: its route left 239 router violations after its first round, and the sign-off run on that database, in a clone of commit 7334ed8, says SIGNOFF FAIL with 22 checks passing; routing, drc and lvs fail on the router's markers in two places, and record fails because the run was not recorded. B8 improves on B6 in setup (-1.357 against -2.432 ns at ss in func_high), recovery and scan-shift hold (passing but for one 11 ps hold miss at ff), antennas (210 against 696 nets) and slew (243 against 1,173 pins), and is worse in the scan clock's port-register arrival (1.443 against 1.289 ns). The table gives later runs' figures where they measured them.

Runs B9 and B10 followed on a new build machine, where B6's stages were rebuilt with B6's figures at every stage. B9 (flow of commit fa503fa, runs/backend_ninth_pass.rst) fitted the changed cells into their rows, which cut the displacement of the north knot's cells from 21.8 to 4.1 um (median), and its routes knotted in B8's two places all the same. B10 (runs/backend_tenth_pass.rst) found the north knot's cause in the placement, where the link domain's cells lifted from the south band were packed into a 40 um strip at up to 104% cell density, and spread them over 160 um (commit d6ba8c3). Its routed stage was clean after 12 iterations (setup -1.129 ns on the final global routes against B6's -1.201 ns), the ECO's setup pass reached -0.499 ns in the flow's view (B9: -0.781 ns), and the north knot did not form. The ECO's route of every net (flow of commit 85ae756, now the default) came to 0 violations after iteration 48 (7,867 s on 7 threads); the route of the changed nets alone had stayed at 224 from iteration 13. The antenna pass that followed stopped on a pin without access point and makes no round by default since commit 451e765. `make signoff` on that database (runs/backend_tenth_pass.rst) says SIGNOFF FAIL with 22 checks passing: routing, drc, lvs, clocks (the scan clock's port registers now 0.798 ns from the mean) and the project's own checks pass, routing, lvs and clocks failed only on pending rows with nothing left under them, which are now removed, and antenna (308 nets), slack (-1.546 ns at ss in func_high, -0.016 ns in func_low, a 12 ps hold miss in scan shift at ff) and electrical (202 slew pins, one SRAM read pin over capacitance) stay open. B10 is the best routed database so far; release 1.0 stays B6's build, and the table gives B10's figures where B10 measured them.

Since run B5: the flag groups stand beside their pins (the flag paths into the occupancy registers are out of the worst list), the SRAM field's clock taps follow the register columns (no clock pin over 150 ps at tt), slew and capacitance are repaired on the final global routes, and the diodes go in on the first global routes only, since a round on the final routes failed in three forms. Records: runs/backend_sixth_pass.rst (B6), runs/backend_fifth_pass.rst (B5), runs/backend_fourth_pass.rst (B4).

| target | limit | measured | source |
|---|---|---|---|
| cells after synthesis (SLOTS 4) | about 36,000 planned, 72,000 ceiling | 25,391 (25,269 as sign-off counts them) | `make synth`, commit 2ef5425; sign-off `size` |
| empty row | at most 5 core cycles | 5.00 | bench `workload`, figure `bench_empty_row_cycles` |
| pull to data | fixed, at most 6 link cycles | 5, constant | bench `workload`, `bench_pull_to_data_cycles` |
| port throughput | at least 1,900 words per 1,000 link cycles | 2,000 | bench `workload`, `bench_port_words_per_kcycle` |
| bench runs on RTL | all pass | 12 of 12 | sign-off `bench`, B6 |
| bench on the synthesized and final netlists | all pass, from random and all-ones starts | 24 of 24 on B6's netlists | sign-off `gatesim`, B6 |
| rate switch under load (requirement 8) | no word lost, duplicated or reordered | passes on the RTL and on B6's synthesized and final netlists (bench `rate_switch`) | sign-off `bench`, `gatesim`, B6 |
| coverage of the RTL | 90% of lines and branches | 99.9% lines, 99.4% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 7 in the whole draw (the lost reset of channel 1's `occupancy_from_skid`, equivalent at the ports, runs/bench_mutant_7.rst) and 98 in control (stray bank writes ahead of the write pointer, which no port shows and which the bench may not watch inside the design, runs/bench_mutant_98.rst) | sign-off `mutants`, B6 |
| four-state reset simulation | no control output unknown after reset | passes on B6's, B8's and B10's final netlists (400 checks of every control output) | `make fourstate`, B6, B8, B10 |
| starting utilization | 46% | 46.2% at the floorplan; 49.3% routed (sign-off figure) | `make check-floorplan`, B6 |
| core outline | near 2:1, long edges south and north | 3,695 x 1,692 um (2.18:1) | floorplan |
| scan chains | about 16, at most 1,000 flops, one clock domain each | 16 chains, at most 760 flops; shift simulation passes through all 16 on B6's, B8's and B10's final netlists | `make check-scan`, B6, B8, B10 |
| global route | no overflow | 0 overflow | B6 flow log |
| detailed route | no violation | B10: 0 on the routed stage (12 iterations, 1,515 s on 12 threads) and 0 after the ECO's route of every net (iteration 48, 7,867 s on 7 threads); B8: 239 router violations after the ECO route's first round; B6: 0 (87 minutes, 12 threads) | B10, B8 and B6 flow logs |
| setup slack, func_high, ss, flow estimates | 0 | -0.039 ns after the tree; -1.201 ns on the final global routes after their slew repair (B5: -1.778 ns) | B6 flow logs |
| core_clk skew / insertion | 0.6 / 3.5 ns from the selection's input, every mode and corner | 0.465 / 3.031 ns at ss in func_high, 3.072 ns insertion in scan shift; tt 0.301 / 1.720, ff 0.199 / 1.154 (B8: 0.381 / 2.955 at ss) | `make check-clocks CLOCK_STAGE=6_final`, B10 |
| link_clk skew / insertion | 0.6 / 3.0 ns | 0.246 / 2.591 ns at ss; tt 0.170 / 1.469, ff 0.120 / 0.990 (B8: 0.422 / 2.808) | same |
| Gray bus skew | 2 ns | 1.263 ns at ss in func_high, 1.271 ns in func_low, 1.296 ns in scan shift (B8: 1.284, 1.288, 1.292 ns) | same |
| antennas | clean | 308 nets (B8: 210, B6: 696, B4: 491); the ECO's antenna pass stopped on a pin without access point and makes no round by default | sign-off `antenna`, B10 |
| routed setup, all modes, ss to ff, extracted, 5% OCV | 0 | -1.546 ns (func_high, ss; input_occupancy[0] into the crossbar select[90], 250 endpoints, TNS -75.23 ns); -0.016 ns in func_low at ss (capture_valid[3] into committed[23], one endpoint); tt and ff pass; B8: -1.357 ns and -0.421 ns; B6: -2.432 ns | sign-off `slack`, B10 |
| routed hold and recovery | 0 | recovery passes in every mode (scan shift +3.463 ns at ss); hold passes but for one endpoint in scan shift at ff, csi_pull into u_merger.pull_reg, -0.012 ns (B8: -0.011 ns, the same endpoint) | sign-off `slack`, B10 |
| minimum pulse width on core_clk (requirement 8) | 0 in every mode | met in every mode and corner: at least 4.103 ns at ss in func_high, 4.144 ns in func_low, 4.652 ns in scan shift | sign-off `slack`, `pulse_width` items, B10 |
| clock arrival at port registers; clock-pin slew | within 0.5 ns of the mean (more in the slow modes); 150 ps at tt | all 37 items pass: scan_clk port registers 0.798 ns from the mean at ss in scan shift against 1.2 ns (B8: 1.443 ns), core_clk 0.236 ns; clock-pin slew at tt 141.95 ps at worst | sign-off `clocks`, B10 |
| slew and capacitance | Liberty's and the SDC's limits | 202 pins over 1 ns slew at ss, worst 1.522 ns at two antenna diodes; one SRAM read data pin over capacitance, 29.42 fF at ss against 27.56 fF (B8: 243 slew pins, worst 2.745 ns; 5 capacitance pins) | sign-off `electrical`, B10 |
| equivalence, RTL match, structure, crossings | pass | pass (scan_en and test_mode held at 0) | sign-off, B6 |
| DRC, LVS | clean | B10: DRC clean, LVS passes (SRAMs as black boxes); B8: 66 DRC markers and 28 LVS shorts at the router's markers | sign-off `drc`, `lvs`, B10 and B8 |
| routing, grid, placement, macros, parasitics, corners | clean | all pass | sign-off, B10 |
| power on the workload, tt | reported | 174.3 mW (estimate; B6: 174.4 mW, of which 72.5 mW in the SRAMs) | sign-off `power`, B10 |
| static IR drop | 2% per rail | 0.045%, 0.81 mV (estimate) | sign-off `ir`, B10 |
| outline (goal) | at most 6,366,744 um2 | 6,366,743.7 um2 | sign-off `goals` |
| hand-off views | every view, checked | 20 views; LEF check passes (1,431 signal pins, GDS compared); models load at every mode and corner (one with a negative margin), pin margins in doc/handoff.rst for B6 | `make handoff`, B10 and B6 |
| whole sign-off run | SIGNOFF PASS | B10: SIGNOFF FAIL, 22 checks pass; routing, lvs and clocks failed only on pending rows with nothing left under them (now removed); open: antenna, slack, electrical | `make signoff` in a clone, B10 (runs/backend_tenth_pass.rst) |

Figures that rest on the SRAMs' timing or power are estimates: the macros have a typical Liberty view only, derated by 10%.

Open items, worst first: setup at ss on the crossbar selects (-1.546 ns in B10 after three attempts: flag groups beside their pins in B5, registers beside their pins in B6, sizing in the ECO in B8 and B10); the 308 antenna nets (four attempts: rounds after routing in B4, diodes on the first global routes in B5 and B6, diodes on the routed wires in the ECO in B8 and B10, and the ECO's antenna pass, whose route stopped on a pin without access point in B10); 202 pins over 1 ns slew at ss, most of them antenna diodes, and one SRAM read data pin over its capacitance; capture_valid into committed in func_low (-0.016 ns); one hold endpoint at csi_pull in scan shift at ff (12 ps); mutants 7 and 98, which no test at the ports tells apart. The figures without a run name come from B6, the release, whose make signoff run was resumed twice in its clone after global-route fixes (runs/backend_sixth_pass.rst).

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
| `make scan` / `cts` / `global-route` / `route` / `eco` / `finish` / `gds` | the back end to `6_final.odb` and `6_final.gds` |
| `make check-clocks` / `check-scan` / `check-floorplan` | clock skew and insertion at every corner, Gray-bus skew; scan chains and shift simulation; floorplan and scan targets |
| `make handoff` | the hand-off views: GDS, LEF with pin antenna data, Liberty per mode and corner, netlists, DEF, SPEF per corner, SDC per mode, and their checks (`make check-handoff`; `doc/handoff.rst`) |
| `make eco` | the ECO stage on the routed database: repairs, repeaters and the reset and scan-clock edits per corner and mode on the routed stage's extraction, diodes, a detailed route, and the antenna pass; `finish` reads its result |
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

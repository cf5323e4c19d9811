# Frostfish-EVR

Frostfish-EVR is the event readout of a 1280 x 720 stacked event-vision sensor.
It scans the two array halves row by row, turns each row's ON/OFF change flags into 32-bit event words, buffers them in eight 512 x 32 SRAMs and hands them to the CSI-2 controller, 64 bits per link cycle.
It is one flat block in sky130hd at 90 MHz, with three modes (`func_high`, `func_low`, `scan_shift`) to be signed off on one routed layout.

![Routed layout of frostfish_evr](doc/layout.png)

Routed layout of run B12 after the ECO and its touch passes, with fill, streamed to GDS (RTL of commit 2ef5425, flow of commit 335c2ef; `flow/layout_image.py`, met2 to met4): the SRAM field of two rows of four in the middle, both channels' front ends in the south band above their flag pins, readers and merger in the north band.

## Status

The design is **not signed off**. RTL, bench, models, constraints, the whole flow to GDS and the hand-off views are in. The RTL was revised after run B12 at the causes of its setup misses (commits d3cdbe0 and 24929fc; runs/encoder_revision.rst and the plan's "Encoder loop and stall"): one-hot picks into select registers without reset beside the encoder, select copies per encoder block, the flags' OR as kept NOR2/NAND2 levels with the occupancy register beside the encoder, the stall and request decisions chosen last by the held count (proven equal to the frozen logic), and the timestamp's Gray decode in kept levels. Its bench (12 of 12 runs, with a new cadence and stall check), coverage (99.9% lines, 99.4% branches) and mutants (29 of 30, 19 of 20) pass on commit 24929fc. The flow's parasitic estimates are now fitted per corner to the kit's extraction (`flow/fit_layer_rc.tcl`, the plan's "Parasitic estimates"). The die stays 3,715.42 x 1,713.60 um. **Release 1.0** is the build of commit 1a658e6, made by run B6 (runs/backend_sixth_pass.rst), whose whole `signoff run` said SIGNOFF FAIL with 24 checks passing.

A clean `make signoff` of commit 24929fc (run B13, runs/backend_thirteenth_pass.rst) is the revision's first routed run; the table below still gives B12's figures until it is recorded.

The best routed database is run B12's (flow of commit 335c2ef, runs/backend_twelfth_pass.rst). The routed stage goes through an ECO on its own extraction (`make eco`: repairs, repeaters, hold buffers beside their loads, the core reset's branch drivers, diodes and a route of every net, `flow/eco.tcl` and `flow/eco_route.tcl`), then through touch passes on the ECO's own extraction (slew, capacitance and func_low setup at ss, setup sizing in func_high at ss, hold at ff in scan shift and func_high) and a second route of every net. `make signoff` on that database in a clone says **SIGNOFF OPEN**: 25 checks pass, routing, DRC, LVS and clocks among them, and the project's own checks pass. Three checks stay open in `signoff/pending`, each after at least three attempts: setup at ss in func_high (-0.870 ns on channel 0's encoder into the crossbar selects), 205 antenna nets, and 125 pins over 1 ns slew at ss (worst 1.126 ns; run B11, without the func_high sizing, had 105). B11 and B12 started from B10's ECO database, with the stages up to it copied from B10's build (runs/backend_eleventh_pass.rst); `make` from a clean checkout runs them all. The table gives B12's figures where B12 measured them and B6's elsewhere. The history of the runs is in runs/runs.rst.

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
| four-state reset simulation | no control output unknown after reset | passes on B6's, B11's and B12's final netlists (400 checks of every control output) | `make fourstate`, B6, B11, B12 |
| starting utilization | 46% | 46.2% at the floorplan; 49.3% routed (sign-off figure) | `make check-floorplan`, B6 |
| core outline | near 2:1, long edges south and north | 3,695 x 1,692 um (2.18:1) | floorplan |
| scan chains | about 16, at most 1,000 flops, one clock domain each | 16 chains, at most 760 flops; shift simulation passes through all 16 on B6's, B11's and B12's final netlists | `make check-scan`, B6, B11, B12 |
| global route | no overflow | 0 overflow | B6 flow log |
| detailed route | no violation | B12: 0 after the touch passes' route of every net (iteration 26, 3,976 s on 12 threads); B11: 0 after iteration 21; B10: 0 on the routed stage (12 iterations) and after the ECO's route (iteration 48); a route of a few hundred nets among kept wires did not converge in B11 (4,081 violations after 4 iterations, 2,277 after 20) | B12, B11 and B10 flow logs |
| setup slack, func_high, ss, flow estimates | 0 | -0.039 ns after the tree; -1.201 ns on the final global routes after their slew repair (B5: -1.778 ns) | B6 flow logs |
| core_clk skew / insertion | 0.6 / 3.5 ns from the selection's input, every mode and corner | 0.482 / 3.058 ns at ss in func_high, 3.100 ns insertion in scan shift; tt 0.305 / 1.735, ff 0.203 / 1.164 (B11: 0.477 / 3.050 at ss) | `make check-clocks CLOCK_STAGE=6_final`, B12 |
| link_clk skew / insertion | 0.6 / 3.0 ns | 0.245 / 2.583 ns at ss; tt 0.170 / 1.467, ff 0.120 / 0.989 (B11: 0.246 / 2.578) | same |
| Gray bus skew | 2 ns | 1.252 ns at ss in func_high, 1.263 ns in func_low, 1.228 ns in scan shift (B11: 1.250, 1.262, 1.221 ns) | same |
| antennas | clean | 205 nets (B11: 210, B10: 308, B6: 696); the antenna pass's round on B11 was undone after its route held 2,277 violations, and makes no round by default | sign-off `antenna`, B12 |
| routed setup, all modes, ss to ff, extracted, 5% OCV | 0 | -0.870 ns (func_high, ss; input_occupancy[0] into the crossbar select[90], 96 of 30,773 endpoints, TNS -26.79 ns); func_low at ss +0.014 ns; tt and ff pass; B11: -0.912 ns; B10: -1.546 ns and -0.016 ns; B6: -2.432 ns | sign-off `slack`, B12 |
| routed hold and recovery | 0 | pass in every mode and corner: hold at worst +0.027 ns in scan shift at ff (scan_in[3] into a skid flag's SCD pin), recovery at worst +4.054 ns at ss, removal +0.066 ns at ff (B10: -0.012 ns hold at csi_pull) | sign-off `slack`, B12 |
| minimum pulse width on core_clk (requirement 8) | 0 in every mode | met in every mode and corner: at least 4.094 ns at ss in func_high, 4.136 ns in func_low, 4.661 ns in scan shift | sign-off `slack`, `pulse_width` items, B12 |
| clock arrival at port registers; clock-pin slew | within 0.5 ns of the mean (more in the slow modes); 150 ps at tt | all 36 items pass: scan_clk port registers 0.867 ns from the mean at ss in scan shift against 1.2 ns, core_clk 0.253 ns; clock-pin slew at tt 140.05 ps at worst | sign-off `clocks`, B12 |
| slew and capacitance | Liberty's and the SDC's limits | 125 pins over 1 ns slew at ss, worst 1.126 ns at `_17906_` (the crossbar's selected[32]); no pin over capacitance or fanout (B11: 105 slew pins, worst 1.18 ns; B10: 202, worst 1.522 ns, and one SRAM read data pin at 29.42 fF) | sign-off `electrical`, B12 |
| equivalence, RTL match, structure, crossings | pass | pass (scan_en and test_mode held at 0) | sign-off, B6 |
| DRC, LVS | clean | B12: DRC clean, LVS passes (490,130 instances, SRAMs as black boxes); B8: 66 DRC markers and 28 LVS shorts at the router's markers | sign-off `drc`, `lvs`, B12 and B8 |
| routing, grid, placement, macros, parasitics, corners | clean | all pass | sign-off, B12 |
| power on the workload, tt | reported | 174.3 mW (estimate; B6: 174.4 mW, of which 72.5 mW in the SRAMs) | sign-off `power`, B12 |
| static IR drop | 2% per rail | 0.045%, 0.81 mV (estimate) | sign-off `ir`, B12 |
| outline (goal) | at most 6,366,744 um2 | 6,366,743.7 um2 | sign-off `goals` |
| hand-off views | every view, checked | 20 views; LEF check passes (1,431 signal pins, GDS compared); models load at every mode and corner (one with a negative margin), pin margins in doc/handoff.rst for B6 | `make handoff`, B12 and B6 |
| whole sign-off run | SIGNOFF PASS | B12: SIGNOFF OPEN, 25 checks pass; open: antenna, slack, electrical (B11 the same; B10: SIGNOFF FAIL, 22 checks pass) | `make signoff` in a clone, B12 (runs/backend_twelfth_pass.rst) |

Figures that rest on the SRAMs' timing or power are estimates: the macros have a typical Liberty view only, derated by 10%.

Open items, worst first: setup at ss in func_high on channel 0's encoder into the crossbar selects (-0.870 ns in B12, after flag groups beside their pins in B5, registers beside their pins in B6, sizing in the ECO in B8 and B10, repeaters and driver sizing on the ECO's own wires in B11, and setup sizing on them in B12); the 205 antenna nets (rounds after routing in B4, diodes on the first global routes in B5 and B6, diodes before a route of every net in B8, B10, B11 and B12, and antenna passes after the route in B10 and B11, whose routes of the diodes' nets among kept wires did not finish); 125 pins over 1 ns slew at ss; mutants 7 and 98, which no test at the ports tells apart. The figures without a run name come from B6, the release (runs/backend_sixth_pass.rst).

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
| `make latency-check` | the workload on two copies of the RTL whose words reach the FIFO one and two stages late: the first must pass, the second must meet the latency check's error |
| `make sequencer-equivalence` | proves the revised stall and request logic equal to the frozen sequencer's (Yosys `equiv_*`), so the sequencer model's results hold |
| `make scan` / `cts` / `global-route` / `route` / `eco` / `finish` / `gds` | the back end to `6_final.odb` and `6_final.gds` |
| `make check-clocks` / `check-scan` / `check-floorplan` | clock skew and insertion at every corner, Gray-bus skew; scan chains and shift simulation; floorplan and scan targets |
| `make handoff` | the hand-off views: GDS, LEF with pin antenna data, Liberty per mode and corner, netlists, DEF, SPEF per corner, SDC per mode, and their checks (`make check-handoff`; `doc/handoff.rst`) |
| `make eco` | the ECO stage on the routed database: repairs, repeaters and the reset and scan-clock edits per corner and mode on the routed stage's extraction, diodes and a route of every net, the touch passes on the ECO's own extraction with a second route, and the antenna pass; `finish` reads its result |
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

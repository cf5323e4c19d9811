# Frostfish-EVR

Frostfish-EVR is the event readout of a 1280 x 720 stacked event-vision sensor.
It scans the two array halves row by row, turns each row's ON/OFF change flags into 32-bit event words, buffers them in eight 512 x 32 SRAMs and hands them to the CSI-2 controller, 64 bits per link cycle.
It is one flat block in sky130hd at 90 MHz, with three modes (`func_high`, `func_low`, `scan_shift`) to be signed off on one routed layout.

![Routed layout of frostfish_evr](doc/layout.png)

Routed layout of run B6, the release run, with fill, streamed to GDS (RTL of commit 2ef5425, flow of commit 1a658e6; `flow/layout_image.py`, met2 to met4): the SRAM field of two rows of four in the middle, both channels' front ends in the south band above their flag pins, readers and merger in the north band.

## Status

The design is **not signed off**. RTL, bench, models, constraints, the whole flow to GDS and the hand-off views are in, and the RTL is frozen at commit 2ef5425 (die 3,715.42 x 1,713.60 um). **Release 1.0** is the build of commit 1a658e6, made by run B6: `make signoff NUM_THREADS=8` in a clean clone with an empty build folder (13,270 s from its last resumption: back end 7,656 s, hand-off 267 s, sign-off run 4,173 s, check-scan 153 s, fourstate 74 s, check-clocks 904 s, check-floorplan 43 s, all the project's own checks passing; 18,734 s from the clean start, with two global-route forms stopped and fixed on the way; runs/backend_sixth_pass.rst). Its whole `signoff run` says SIGNOFF FAIL: 24 checks pass; antenna, slack, clocks and electrical are open in `signoff/pending`, and drc failed only because the commit's pending list still held the npc.2 row, under which nothing fails (the row is now removed). `signoff run --release` on the same database says SIGNOFF FAIL: the same 24 checks pass, antenna, slack, clocks and electrical fail since the release bars allow nothing open, drc fails on the stale npc.2 row, and record fails because the figures recorded in that commit were run B3's (runs/signoff.csv now holds B6's). The figures below are B6's (flow of commit 1a658e6) unless they name another run; every miss stands in `signoff/pending` with its figure and cause.

Since release 1.0 the routed database goes through an ECO stage in the chain to `finish` (`make eco`, `flow/eco.tcl`): slew, capacitance and setup repair at ss on the routed stage's extraction with the kit's own rules, repeaters on the nets that still break a limit, hold repair at ss and ff in func_high and scan shift, the core reset's repeaters fed in parallel with the reset multiplexer beside them, a clock delay ahead of the ring test multiplexer's scan input, diodes beside the gate pins that break the antenna rule, and a detailed route of every signal net. On B6's routed stage its repairs took setup at ss in func_high from -2.432 to -0.781 ns and cleared recovery and hold in scan shift, in the flow's view before the ECO's route (run B7, runs/backend_seventh_pass.rst). The flow's routed extraction used the platform's rule file until then, which read B6's worst path at -0.885 ns where sign-off reads -2.432 ns. B7's route and sign-off are not in this commit's figures; the table below is still B6's.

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
| four-state reset simulation | no control output unknown after reset | passes on B6's final netlist (400 checks of every control output) | `make fourstate`, B6 |
| starting utilization | 46% | 46.2% at the floorplan; 49.3% routed (sign-off figure) | `make check-floorplan`, B6 |
| core outline | near 2:1, long edges south and north | 3,695 x 1,692 um (2.18:1) | floorplan |
| scan chains | about 16, at most 1,000 flops, one clock domain each | 16 chains, at most 760 flops; shift simulation passes through all 16 on B6's final netlist | `make check-scan`, B6 |
| global route | no overflow | 0 overflow | B6 flow log |
| detailed route | no violation | 0 router violations (87 minutes, 12 threads) | B6 flow log |
| setup slack, func_high, ss, flow estimates | 0 | -0.039 ns after the tree; -1.201 ns on the final global routes after their slew repair (B5: -1.778 ns) | B6 flow logs |
| core_clk skew / insertion | 0.6 / 3.5 ns from the selection's input, every mode and corner | 0.353 / 2.901 ns at ss in func_high (2.906 ns in func_low), 3.123 ns insertion in scan shift; tt 0.261 / 1.698, ff 0.213 / 1.204 (B4: 0.531 / 2.876 at ss) | `make check-clocks CLOCK_STAGE=6_final`, B6 |
| link_clk skew / insertion | 0.6 / 3.0 ns | 0.498 / 2.766 ns at ss; tt 0.290 / 1.565, ff 0.207 / 1.086 (B4: 0.407 / 2.697) | same |
| Gray bus skew | 2 ns | 1.114 ns at ss in func_high, 1.063 ns in func_low, 1.230 ns in scan shift | same |
| antennas | clean | 696 nets after detailed routing (B4: 491) | sign-off `antenna`, B6 |
| routed setup, all modes, ss to ff, extracted, 5% OCV | 0 | -2.432 ns (func_high, ss; one flag net into its input register, 262 endpoints); -0.022 ns at tt (1 endpoint); -1.234 ns in func_low at ss (capture_valid into committed); B4: -6.564 ns | sign-off `slack`, B6 |
| routed hold and recovery | 0 | hold passes in func_high and func_low; scan shift hold -0.158 ns (ss), -0.248 ns (tt), -0.218 ns (ff) at scan_in[0]; recovery -1.693 ns in scan shift at ss (rst_n into the banks' resets; B4 -3.849 ns) | sign-off `slack`, B6 |
| minimum pulse width on core_clk (requirement 8) | 0 in every mode | met in every mode and corner: at least 4.151 ns at ss in func_high and func_low, 4.579 ns in scan shift (B3: +3.82 ns) | sign-off `slack`, `pulse_width` items, B6 |
| clock arrival at port registers; clock-pin slew | within 0.5 ns of the mean (more in the slow modes); 150 ps at tt | 35 of 36 items pass: clock-pin slew at tt now passes everywhere (B4: 31 pins over 150 ps); port-register arrival passes in the functional modes and misses in scan shift at ss, 1.289 ns from the mean against 1.2 ns (65 of 135 port registers) | sign-off `clocks`, B6 |
| slew and capacitance | Liberty's and the SDC's limits | 1,173 pins over 1 ns slew at ss (B4 2,850), worst 6.707 ns on one flag net; 9 pins over capacitance, SRAM read data pins up to 146.6 fF | sign-off `electrical`, B6 |
| equivalence, RTL match, structure, crossings | pass | pass (scan_en and test_mode held at 0) | sign-off, B6 |
| DRC, LVS | clean | DRC clean (0 markers; the npc.2 row of the run's commit failed only as a stale pending row and is now removed); LVS passes (SRAMs as black boxes) | sign-off `drc`, `lvs`, B6 |
| routing, grid, placement, macros, parasitics, corners | clean | pass | sign-off, B6 |
| power on the workload, tt | reported | 174.4 mW, of which 72.5 mW in the SRAMs (estimate) | sign-off `power`, B6 |
| static IR drop | 2% per rail | 0.065%, 1.17 mV (estimate) | sign-off `ir`, B6 |
| outline (goal) | at most 6,366,744 um2 | 6,366,743.7 um2 | sign-off `goals` |
| hand-off views | every view, checked | 20 views; LEF check passes (1,431 signal pins, GDS compared); models load at every mode and corner, pin margins in doc/handoff.rst | `make handoff`, B6 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass (B4: 23); open: antenna, slack, clocks (scan-shift port arrival only), electrical; drc failed on the stale npc.2 pending row alone; gatesim, lvs, routing, power, ir, equiv, crossings, mutants and the rest pass | `make signoff`, B6 |

Figures that rest on the SRAMs' timing or power are estimates: the macros have a typical Liberty view only, derated by 10%.

Open items, worst first: setup at ss in func_high (one flag whose input register stands far from its pin, driven through one buf_16 over 851 fF; the occupancy registers' output paths into the crossbar selects, -1.235 ns, the side that lost when the registers moved beside their pins); capture_valid into committed in func_low (-1.234 ns); recovery of the reset tree in scan shift (-1.693 ns; on B4's placement the core reset net ran through twelve buf_16 in series, which want a balanced tree; not yet read on B6); scan shift hold at scan_in[0] (0.25 ns); the 696 antenna nets (no diode round after detailed routing, each a whole detailed route; a round on the final global routes failed three ways); slew and capacitance misses left after the repair on the final routes (the flag net above, and the SRAM read data pins, which the repair left); the port-register clock arrival in scan shift (1.289 against 1.2 ns); the ECO stage's route (a route of the changed nets alone stopped on DRT-1231 in its fifth iteration, so every net is routed again, which costs a whole detailed route); mutant 98, which no test at the ports has killed (the bench may not reach inside the design). The make signoff run was resumed twice in its clone after global-route fixes; its stages to the tree were built from the empty build folder on commit ce7cb4b and kept, since their inputs did not change (runs/backend_sixth_pass.rst).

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
| `make eco` | the ECO stage on the routed database: repairs, repeaters and the reset and scan-clock edits per corner and mode on the routed stage's extraction, diodes, and a detailed route of every signal net; `finish` reads its result |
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

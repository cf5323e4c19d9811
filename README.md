# Frostfish-EVR

Frostfish-EVR is the event readout of a 1280 x 720 stacked event-vision sensor.
It scans the two array halves row by row, turns each row's ON/OFF change flags into 32-bit event words, buffers them in eight 512 x 32 SRAMs and hands them to the CSI-2 controller, 64 bits per link cycle.
It is one flat block in sky130hd at 90 MHz, with three modes (`func_high`, `func_low`, `scan_shift`) to be signed off on one routed layout.

![Routed layout of frostfish_evr](doc/layout.png)

Routed layout of run B16 (commit 03ba227) after the ECO and its touch passes, with fill, streamed to GDS (`flow/layout_image.py`, met2 to met4): the SRAM field of two rows of four in the middle, both channels' front ends in the south band above their flag pins, readers and merger in the north band.

## Status

The design is **not signed off**. RTL, bench, models, constraints, the whole flow to GDS and the hand-off views are in.

The current layout is run B16: `make signoff NUM_THREADS=6 ROUTE_THREADS=8 SIGNOFF_JOBS=8` of commit 03ba227 from a clean clone with an empty build folder, in one go (runs/backend_fifteenth_pass.rst). It carries the RTL mended at resets (review cases D1 to D4 in doc/design_review.rst), the reset-bridge exceptions on the catchers alone, the 2 ns bound on every Gray bus and the SRAM-field clock fix. Its `signoff run` with the present `signoff/pending` (run again on the same build once the capacitance row, under which nothing failed, was removed) says **SIGNOFF OPEN** with 25 checks passing: every miss (`antenna`, `slack`, `clocks`, `electrical`) is one of the narrowed pending rows, and SIGNOFF OPEN is not a sign-off. check-scan, fourstate and check-clocks pass. check-floorplan failed in the run because it knew a synchronizer's second stage only when the first stage drives it directly; it now follows the repeaters between them and passes on B16. Releases 1.1 (commit 8b05550, run B14) and 1.0 (commit 1a658e6, run B6) are kept as they were; B16 is not a release.

Open, worst first (each in `signoff/pending` with its figure, cause and attempts):

- setup at ss in func_high, -0.071 ns on 5 endpoints: channel 0's crossbar index encoding and the buffer tree of one index bit over about 320 multiplexer inputs;
- 152 antenna nets, most of them long met3 flag runs from the south pins into the input registers;
- 32 pins over 1 ns of slew at ss, worst 1.179 ns on the core reset's net to the beat-count synchronizers' first stages, which now sit in the north band;
- 6 clock pins of one SRAM-field column over 150 ps of slew at tt (worst 184.8 ps), on a column that the clock fix of 772211e joins to its neighbour;
- the first and second stages of each beat-count synchronizer are 1.15 mm apart with repeaters between them, which shortens the time left for a metastable first stage to settle; placing the second stage beside the first is not yet tried;
- the ECO still routes every net by default; a route of only the changed nets of B14's ECO among kept wires reached 0 violations after 13 iterations on a copy of the build (runs/eco_route_changed_nets.rst), and is not yet in the flow;
- mutants 27, 31 and 100 of the present draw survive (27 is new: the settings bridge's open flag inverted in its ready-drop term; 31 and 100 are the faults of records runs/bench_mutant_7.rst and runs/bench_mutant_98.rst); no better test has been written for 27 yet;
- doc/handoff.rst still gives the pin margins of B14's views; B16's views were built and checked by `make handoff`, but their margins were not read into it.

The table gives B16's figures (commit 03ba227) unless it names another run.

| target | limit | measured | source |
|---|---|---|---|
| cells after synthesis (SLOTS 4) | about 36,000 planned, 72,000 ceiling | 30,945 (30,800 as sign-off counts them, buffers and ties aside) | sign-off `size`, B16 |
| empty row | at most 5 core cycles | 5.00 | bench `workload`, figure `bench_empty_row_cycles`, B16 |
| pull to data | fixed, at most 6 link cycles | 5, constant | bench `workload`, `bench_pull_to_data_cycles`, B16 |
| port throughput | at least 1,900 words per 1,000 link cycles | 1,999 | bench `workload`, `bench_port_words_per_kcycle`, B16 |
| bench runs on RTL | all pass | 12 of 12 (with the reset tests `link_reset_hold`, `frame_mark_restart` and `ring_reset_framing` inside the runs `reset_link`, `frame_start` and `reset_ring`) | sign-off `bench`, B16 |
| bench on the synthesized and final netlists | all pass, from random and all-ones starts | 24 of 24 | sign-off `gatesim`, B16 |
| rate switch under load (requirement 8) | no word lost, duplicated or reordered | passes on the RTL and on both netlists (bench `rate_switch`) | sign-off `bench`, `gatesim`, B16 |
| coverage of the RTL | 90% of lines and branches | 99.9% lines, 99.5% branches | sign-off `coverage`, B16 |
| mutants | 85% of the draw, 70% in control | 28 of 30 (93.3%), 19 of 20 in control (95%); survivors 27 (the settings bridge's open flag inverted in its ready-drop term), 31 (the lost reset of `occupancy_from_skid`, equivalent at the ports) and 100 (stray bank writes ahead of the write pointer, which no port shows) | sign-off `mutants`, B16 |
| latency, capture to first word written | at most 7 core cycles | first word at the FIFO inputs by age 4 in every bench run (5.5 cycles to the write); the check fires on words two stages late | RTL assertion, `make latency-check` (its patches now delay the packer's inputs, so that the writer's row reports stay in step) |
| four-state reset simulation | no control output unknown after reset | passes (400 checks of every control output) | `make fourstate`, B16 |
| starting utilization | 46% | 46.2% at the floorplan; 49.6% routed | `make check-floorplan`, sign-off figure, B16 |
| core outline | near 2:1, long edges south and north | 3,695 x 1,692 um (2.18:1) | floorplan |
| scan chains | about 16, at most 1,000 flops, one clock domain each | 16 chains, shift simulation passes through all 16 | `make check-scan`, B16 |
| global route | no overflow | 0 overflow | B16 flow log |
| detailed route | no violation | 0 after the touch route of every net (12 iterations, 2,544 s on 8 threads); the first route 14 iterations (2,535 s), the ECO's route of every net 14 (2,639 s) | B16 flow logs |
| setup slack, func_high, ss, flow estimates | 0 | -0.081 ns at placement, -0.008 ns after the tree, -0.621 ns on the final global routes; -0.779 ns extracted on the routed stage, -0.020 ns after the ECO's sizing | B16 flow logs |
| routed setup, all modes, ss to ff, extracted, 5% OCV | 0 | **-0.071 ns** (func_high, ss; channel 0's `select_hit[65]` into `mask[24]`, 5 of 31,067 endpoints, TNS -0.212 ns); func_low +0.161 ns at ss; scan shift +0.445 ns; tt and ff pass; the beat counts' 2 ns bound is met (B15: -1.024 ns before their first stages moved north) | sign-off `slack`, B16 |
| routed hold, recovery and removal | 0 | pass in every mode and corner: hold at worst +0.063 ns (ff); recovery and removal now also on the bridges' own reset pins | sign-off `slack`, B16 |
| minimum pulse width on core_clk (requirement 8) | 0 in every mode | met in every mode and corner | sign-off `slack`, `pulse_width` items, B16 |
| core_clk skew / insertion | 0.6 / 3.5 ns from the selection's input, every mode and corner | 0.370 / 3.023 ns at ss; tt 0.216 / 1.690, ff 0.150 / 1.138 (B14: 0.875 at ss) | `make check-clocks`, B16 |
| link_clk skew / insertion | 0.6 / 3.0 ns | 0.200 / 2.556 ns at ss | `make check-clocks`, B16 |
| Gray bus skew, each bus | 2 ns | timestamp 1.256 ns, channel 0 beat count 0.901 ns, channel 1 beat count 0.885 ns at ss in func_high; 1.337, 1.120 and 1.104 ns in scan shift (B15 failed: channel 0 2.193 ns in scan shift) | `make check-clocks`, B16 |
| clock arrival at port registers; clock-pin slew | within 0.5 ns of the mean (more in the slow modes); 150 ps at tt | port registers pass (core_clk 0.205 ns from the mean at ss); **6 clock pins** over 150 ps at tt, worst 184.8 ps (`u_channel1.u_fifo.g_bank[2].u_bank.write_data[9]_reg`) | sign-off `clocks`, B16 |
| antennas | clean | **152 nets** (B14: 167, B12: 205, B6: 696) | sign-off `antenna`, B16 |
| slew and capacitance | Liberty's and the SDC's limits | **32 pins** over 1 ns slew at ss, worst 1.179 ns; capacitance and fanout pass (B14: 55 slew pins and 1 capacitance pin) | sign-off `electrical`, B16 |
| equivalence, RTL match, structure, crossings | pass | pass (scan_en and test_mode held at 0) | sign-off, B16 |
| DRC, LVS | clean | DRC clean, LVS passes | sign-off `drc`, `lvs`, B16 |
| routing, grid, placement, macros, parasitics, corners | clean | all pass | sign-off, B16 |
| power on the workload, tt | reported | 176.3 mW (estimate; 72.7 mW in the SRAMs) | sign-off `power`, B16 |
| static IR drop, the block's share | 2% per rail, shared with the chip | 0.888%, 16.0 mV with the supply only at both ends of every met5 strap (estimate; the chip keeps 1.11%, integration notes); B14's 0.045% had the supply along every whole strap | sign-off `ir` with `[power] sources`, B16 |
| outline (goal) | at most 6,366,744 um2 | 6,366,743.7 um2 | sign-off `goals`, B16 |
| hand-off views | every view, checked | 20 views built and checked (`make handoff` passes); pin margins in doc/handoff.rst are B14's | `make handoff`, B16 |
| whole sign-off run | SIGNOFF PASS | **SIGNOFF OPEN**, 25 checks pass; open: antenna, slack, clocks, electrical (the make step said SIGNOFF FAIL on the capacitance row under which nothing failed; the row was removed and the command run again on the same build) | `signoff run`, B16 |

Figures that rest on the SRAMs' timing or power are estimates: the macros have a typical Liberty view only, derated by 10%.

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
| `make check-clocks` / `check-scan` / `check-floorplan` | clock skew and insertion at every corner, the skew of each Gray bus (timestamp and both beat counts); scan chains and shift simulation; floorplan and scan targets |
| `make power-sources` | prints the IR check's feed points, both ends of every met5 strap, from `2_pdn.odb`; the `[power]` table of `signoff/frostfish_evr.toml` is its output |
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

# Frostfish-EVR

Frostfish-EVR is the event readout of a 1280 x 720 stacked event-vision sensor.
It scans the two array halves row by row, turns each row's ON/OFF change flags into 32-bit event words, buffers them in eight 512 x 32 SRAMs and hands them to the CSI-2 controller, 64 bits per link cycle.
It is one flat block in sky130hd at 90 MHz, with three modes (`func_high`, `func_low`, `scan_shift`) to be signed off on one routed layout.

![Routed layout of frostfish_evr](doc/layout.png)

Routed layout of run B14, the build of release 1.1 (commit 8b05550), after the ECO and its touch passes, with fill, streamed to GDS (`flow/layout_image.py`, met2 to met4): the SRAM field of two rows of four in the middle, both channels' front ends in the south band above their flag pins, readers and merger in the north band.

## Status

The design is **not signed off**. RTL, bench, models, constraints, the whole flow to GDS and the hand-off views are in.

**Release 1.1** is the build of commit 8b05550 (tag `release-1.1`), made by run B14: `make signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=12` from a clean clone with an empty build folder, in one go, in 10,560 s (runs/backend_thirteenth_pass.rst). Its `signoff run` says **SIGNOFF FAIL** with 25 checks passing: `clocks` fails on one port register, and `slack`, `antenna` and `electrical` stay open. check-scan, fourstate and check-floorplan pass; check-clocks fails on core_clk skew at ss. `signoff run --release` on the same build says SIGNOFF FAIL with 26 checks passing (antenna, slack, clocks and electrical fail, since a release leaves nothing open; record passes). **Release 1.0** (commit 1a658e6, run B6) is kept as it was.

B14 is the first routed run of the RTL revised after run B12 (commits d3cdbe0 and 24929fc; runs/encoder_revision.rst and the plan's "Encoder loop and stall") with the parasitic estimates fitted per corner (`flow/fit_layer_rc.tcl`, the plan's "Parasitic estimates"). Setup at ss in func_high went from -0.870 ns on 96 endpoints (B12) to -0.168 ns on 6, antenna nets from 205 to 167 and slew pins from 125 to 55. The flow's estimate on the final global routes (-0.867 ns) lies within 0.051 ns of the extracted routed stage (-0.816 ns).

Open, worst first (each in `signoff/pending` with its figure, cause and attempts):

- setup at ss in func_high, -0.168 ns on 6 endpoints: channel 1's crossbar index encoding and the buffer tree of one index bit over about 320 multiplexer inputs into `mask`;
- 167 antenna nets, most of them long met3 flag runs from the south pins into the input registers;
- 55 pins over 1 ns of slew at ss (worst 1.071 ns) and one SRAM read data pin over its capacitance limit (29.13 fF against 27.56 fF);
- core_clk: one SRAM-field register on a tap of its own, clocked 0.7 ns early (skew 0.875 ns at ss, port-register arrival 0.759 ns from the mean). The trunk is fixed after the release (commit 772211e: skew at the tree stage 0.855 to 0.384 ns at ss, placement estimates); that flow has not been routed;
- the ECO still routes every net by default; a route of only the changed nets of B14's ECO among kept wires reached 0 violations after 13 iterations on a copy of the build (runs/eco_route_changed_nets.rst), and is not yet in the flow;
- mutants 30 and 100 of the present draw survive, the same faults as 7 and 98 of the earlier one (runs/bench_mutant_7.rst, runs/bench_mutant_98.rst).

The table gives B14's figures (build of commit 8b05550) unless it names another run.

| target | limit | measured | source |
|---|---|---|---|
| cells after synthesis (SLOTS 4) | about 36,000 planned, 72,000 ceiling | 31,034 (30,889 as sign-off counts them, buffers and ties aside) | sign-off `size`, B14 |
| empty row | at most 5 core cycles | 5.00 | bench `workload`, figure `bench_empty_row_cycles`, B14 |
| pull to data | fixed, at most 6 link cycles | 5, constant | bench `workload`, `bench_pull_to_data_cycles`, B14 |
| port throughput | at least 1,900 words per 1,000 link cycles | 2,000 | bench `workload`, `bench_port_words_per_kcycle`, B14 |
| bench runs on RTL | all pass | 12 of 12 | sign-off `bench`, B14 |
| bench on the synthesized and final netlists | all pass, from random and all-ones starts | 24 of 24 | sign-off `gatesim`, B14 |
| rate switch under load (requirement 8) | no word lost, duplicated or reordered | passes on the RTL and on both netlists (bench `rate_switch`) | sign-off `bench`, `gatesim`, B14 |
| coverage of the RTL | 90% of lines and branches | 99.9% lines, 99.4% branches | sign-off `coverage`, B14 |
| mutants | 85% of the draw, 70% in control | 29 of 30 (96.7%), 19 of 20 in control (95%); survivors 30 (the lost reset of `occupancy_from_skid`, equivalent at the ports) and 100 (stray bank writes ahead of the write pointer, which no port shows) | sign-off `mutants`, B14 |
| latency, capture to first word written | at most 7 core cycles | first word at the FIFO inputs by age 4 in every bench run (5.5 cycles to the write); the check fires on words two stages late | RTL assertion, `make latency-check` |
| four-state reset simulation | no control output unknown after reset | passes (400 checks of every control output) | `make fourstate`, B14 |
| starting utilization | 46% | 46.2% at the floorplan; 49.7% routed | `make check-floorplan`, sign-off figure, B14 |
| core outline | near 2:1, long edges south and north | 3,695 x 1,692 um (2.18:1) | floorplan |
| scan chains | about 16, at most 1,000 flops, one clock domain each | 16 chains, shift simulation passes through all 16 | `make check-scan`, B14 |
| global route | no overflow | 0 overflow, 5.63 m | B14 flow log |
| detailed route | no violation | 0 after the touch route of every net (17 iterations, 2,825 s on 12 threads); the ECO's route of every net 0 after 22 iterations (2,756 s) | B14 flow logs |
| setup slack, func_high, ss, flow estimates | 0 | -0.237 ns at placement, -0.037 ns after the tree, -0.867 ns on the final global routes; -0.816 ns extracted on the routed stage | B14 flow logs |
| routed setup, all modes, ss to ff, extracted, 5% OCV | 0 | **-0.168 ns** (func_high, ss; channel 1's `select_hit[43]` into `mask[28]`, 6 of 31,059 endpoints, TNS -0.340 ns); func_low +0.145 ns at ss; scan shift +0.575 ns; tt and ff pass (B12: -0.870 ns, B6: -2.432 ns) | sign-off `slack`, B14 |
| routed hold, recovery and removal | 0 | pass in every mode and corner: hold at worst +0.034 ns (scan shift, ff, `csi_pull`) | sign-off `slack`, B14 |
| minimum pulse width on core_clk (requirement 8) | 0 in every mode | met in every mode and corner | sign-off `slack`, `pulse_width` items, B14 |
| core_clk skew / insertion | 0.6 / 3.5 ns from the selection's input, every mode and corner | **0.875** / 2.889 ns at ss (one register early); tt 0.505 / 1.622, ff 0.333 / 1.088 | `make check-clocks`, B14 |
| link_clk skew / insertion | 0.6 / 3.0 ns | 0.157 / 2.562 ns at ss | `make check-clocks`, B14 |
| Gray bus skew | 2 ns | 1.059 ns at ss in func_high, 1.068 ns in func_low, 1.267 ns in scan shift | `make check-clocks`, B14 |
| clock arrival at port registers; clock-pin slew | within 0.5 ns of the mean (more in the slow modes); 150 ps at tt | **fails on one register**: core_clk 0.759 ns from the mean at ss in func_high; every other item passes | sign-off `clocks`, B14 |
| antennas | clean | **167 nets** (B12: 205, B6: 696) | sign-off `antenna`, B14 |
| slew and capacitance | Liberty's and the SDC's limits | **55 pins** over 1 ns slew at ss, worst 1.071 ns; **1 pin** over capacitance (SRAM `dout1[10]`, 29.13 fF against 27.56 fF); fanout passes (B12: 125 slew pins) | sign-off `electrical`, B14 |
| equivalence, RTL match, structure, crossings | pass | pass (scan_en and test_mode held at 0) | sign-off, B14 |
| DRC, LVS | clean | DRC clean, LVS passes | sign-off `drc`, `lvs`, B14 |
| routing, grid, placement, macros, parasitics, corners | clean | all pass | sign-off, B14 |
| power on the workload, tt | reported | 176.6 mW (estimate; 72.7 mW in the SRAMs) | sign-off `power`, B14 |
| static IR drop | 2% per rail | 0.045%, 0.81 mV (estimate) | sign-off `ir`, B14 |
| outline (goal) | at most 6,366,744 um2 | 6,366,743.7 um2 | sign-off `goals`, B14 |
| hand-off views | every view, checked | 20 views; LEF check passes (1,431 signal pins, GDS compared); models load at every mode and corner, every pin margin positive (doc/handoff.rst) | `make handoff`, B14 |
| whole sign-off run | SIGNOFF PASS | **SIGNOFF FAIL**, 25 checks pass; fails: clocks; open: antenna, slack, electrical | `make signoff`, B14 |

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

# Frostfish-EVR

Frostfish-EVR is the event readout of a 1280 x 720 stacked event-vision sensor.
It scans the two array halves row by row, turns each row's ON/OFF change flags into 32-bit event words, buffers them in eight 512 x 32 SRAMs and hands them to the CSI-2 controller, 64 bits per link cycle.
It is one flat block in sky130hd at 90 MHz, with three modes (`func_high`, `func_low`, `scan_shift`) to be signed off on one routed layout.

![Placement of frostfish_evr](doc/placement.png)

Placement of run P7 (commit 2ef5425, `make place`; runs/placement_timing.rst): the SRAM field of two rows of four in the middle, both channels' front ends in the south band above their flag pins, readers and merger in the north band.

## Status

The design is **not signed off**. The full-size RTL, bench, models, constraints and the flow through placement are in. The back end has a first pass through scan stitching and the clock trees; global routing does not converge yet, so there is no routed layout, GDS or whole sign-off run.

| target | limit | measured | source |
|---|---|---|---|
| cells after synthesis (SLOTS 4) | about 36,000 planned, 72,000 ceiling | 25,391 | `make synth`, run P7, commit 2ef5425 |
| empty row | at most 5 core cycles | 5.00 | bench `workload`, figure `bench_empty_row_cycles` |
| pull to data | fixed, at most 6 link cycles | 5, constant | bench `workload`, `bench_pull_to_data_cycles` |
| port throughput | at least 1,900 words per 1,000 link cycles | 2,000 | bench `workload`, `bench_port_words_per_kcycle` |
| rate switch under load | no word lost, duplicated or reordered | passes | bench `rate_switch` |
| bench runs on RTL | all pass | 12 of 12 | `signoff run --only bench` |
| coverage of the RTL | 90% of lines and branches | 99.9% lines, 99.4% branches | `signoff run --only coverage`, commit 2ef5425 |
| four-state reset simulation | no control output unknown after reset | passes on the synthesized netlist | `make fourstate`, runs/fourstate_reset.rst |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff run --only mutants` |
| starting utilization | 46% | 46.1% | `scripts/check_floorplan.tcl` |
| core outline | near 2:1, long edges south and north | 3,695 x 1,692 um (2.18:1) | floorplan |
| placed setup slack, func_high, ss 1.60 V 100 C, 5% OCV, ideal clocks | at least -0.55 ns at placement | core_clk +0.001, link_clk +0.156, others +4.3 or more | run P7, commit 2ef5425 |
| hold, both corners, all modes | 0 | worst +0.050 ns after the first tree (scan_shift, ff), placement parasitics | runs/backend_first_pass.rst |
| core_clk skew / insertion at ss | 0.6 / 3.5 ns | 0.66 / 5.83 ns from fast_clk, 8.62 ns from ref_clk: missed | first tree, `make check-clocks`, runs/backend_first_pass.rst |
| link_clk skew / insertion at ss | 0.6 / 3.0 ns | 0.39 / 4.80 ns: insertion missed | first tree, runs/backend_first_pass.rst |
| Gray bus skew | 2 ns | 1.17 ns at ss (1.44 ns in func_low) | first tree, `make check-clocks` |
| scan chains | about 16, at most 1,000 flops, one clock domain each | 16 chains, at most 745 flops; shift simulation passes through all 16 | `make check-scan`, runs/backend_first_pass.rst |
| static IR drop | 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Figures that rest on the SRAMs' timing are estimates: the macros have a typical Liberty view only, derated by 10%.

Open items, in the order they are worked: clock insertion (hand-placed trunks), a converged global route, detailed routing and GDS, the whole sign-off run in every mode, and the four-state reset simulation on the final netlist.

## Using the repository

The tools are the machine's: Yosys (with `read_slang`), Verilator, OpenROAD, KLayout, rumur and the `signoff` command, the project's sign-off. The kits are sky130A's `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off's function checks (`signoff run signoff/frostfish_evr.toml --only lock,design,bench,coverage,mutants`), then the flow through global placement, the constraint, macro and grid checks in all three modes, the floorplan and scan targets check, and `signoff run --early` on the placed database.

Other targets:

| command | what it does |
|---|---|
| `make synth` / `floorplan` / `pdn` / `global-place` / `place` | the flow stage by stage, into `build/frostfish_evr/` |
| `make bench` | the bench on the RTL through the sign-off |
| `make model` | the two Murphi models (outside CI) |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make scan` / `cts` / `global-route` / `route` / `finish` | the back end, first pass (not converged) |
| `make check-clocks` / `check-scan` | clock skew and insertion per corner, Gray-bus skew; scan chains and shift simulation |
| `make image` | the placement picture |

`NUM_THREADS` sets the thread count of each tool (4 by default). A stage runs again only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `model/evr_reference.sv` | self-checking bench and the word-stream reference model |
| `model/*.m` | Murphi models of the sequencer and of the FIFO protocol |
| `constraints/` | one SDC for the three modes |
| `flow/`, `Makefile` | the flow: setup, synthesis, floorplan, power grid, placement |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`interface.rst`), plan, review table |
| `runs/` | run table and run records |

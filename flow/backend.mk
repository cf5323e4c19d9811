# SCAN
export SCAN_CHAINS ?= 16
# Chains per clock domain, in scan port order. The SDC times the functional
# modes' scan ports by this plan. The core domain's 10,000 or so flops take
# thirteen chains of about 750.
export SCAN_DOMAIN_CHAINS ?= core_clk 13 link_clk 1 ref_clk 1 ring_clk 1
# Height of the bands that a chain walks, in um
export SCAN_BAND ?= 40

# CLOCK TREE AND REPAIR
export HOLD_MARGIN_NS ?= 0.05
export CTS_BUFFERS ?= sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 50
# Distance between buffers on the tree's long branches, in um; 0 leaves it
# to the tree builder
export CTS_BUFFER_DISTANCE ?= 0
export CTS_EXTRA ?=
# Registers a tap of the SRAM field's clock, in columns of registers
# (flow/clock_trunk.tcl). 0 gives three taps a side along x, whose registers
# spread over 1.5 mm: run B4 had clock-pin slew at tt over 150 ps on 31 pins,
# all on those taps. With 12, on run B6's placement, no clock pin was over
# 150 ps at tt (31 with 0) and core_clk skew at ss fell from 0.426 to
# 0.310 ns (placement estimates; the first global route gave 0 and 28 pins).
export CLOCK_FIELD_TAP_SINKS ?= 12
BACKEND_THREADS ?= 8
ROUTE_THREADS ?= 12

# ROUTING
# Capacity held back on met1, met2, met3 and met4. At 0.2 on every layer the
# detailed router met 55,000 violations after its first pass, most of them
# met1 shorts; at 0.45 and 0.35 on met1 and met2 global routing kept 228
# overflow after 50 passes.
export GRT_LAYER_ADJUSTMENT ?= 0.30 0.25 0.10 0.10
export GRT_ITERATIONS ?= 50
export GRT_ALLOW_CONGESTION ?= 0
# Antenna ratio margin, in percent, of the diodes put in on the first global
# routes, which the final route and the detailed router lay somewhat longer
export GRT_ANTENNA_MARGIN ?= 30
# Rounds of diodes and a new detailed route after detailed routing. Each is a
# whole detailed route (run B4: 113 minutes for one round), which the release
# run's time cannot hold, so none is made by default; the nets that still
# break the rule are reported in 5_route_antenna.txt and by sign-off.
export ROUTE_ANTENNA_ROUNDS ?= 0
export DROUTE_END_ITER ?= 64
# Distance between the ECO's repeaters on a net that still breaks the slew
# limit, in um
export ECO_REPEATER_SPACING ?= 400
# Repeaters of the core reset fed by one branch driver in the ECO
export RESET_BRANCH_LOADS ?= 6
# Farthest move, in um, of a cell fitted into a row by the ECO (three times
# this in a second try)
export ECO_ROOM_DISPLACEMENT ?= 10
# Delay ahead of the ring test multiplexer's scan clock input
export RING_SCAN_DELAY_CELL ?= sky130_fd_sc_hd__clkdlybuf4s50_1
# The ECO's route takes the wires off the nets of every cell in a changed
# cell's row within this many um of it (0: the cells that abut it), and starts again at most this many times when it stops
# on a pin without access point
export ECO_ROUTE_HALO ?= 0
# Nets that the ECO's route takes the wires off: changed (the changed cells'
# and their neighbours' nets) or all. On run B10's database the route of
# every net came to 4 violations after 38 iterations, and that of the
# changed nets stayed at 224 from its thirteenth.
export ECO_ROUTE_SCOPE ?= all
export ECO_ROUTE_ATTEMPTS ?= 4
# Rounds of the ECO's detailed route, and the router's iterations in each.
# A new round starts the router's costs again, which lost more than it
# gained in run B8.
export ECO_ROUTE_ROUNDS ?= 1
export ECO_ROUTE_ROUND_ITERATIONS ?= 64
# Rounds of diodes and a route of their nets after the touch passes. In run
# B11 the first round (240 diodes in free sites, 210 nets) stopped once on a
# pin without access point and then held 2,277 violations from its
# seventeenth iteration to its twentieth, and was undone, so none is made by
# default and the pass only reports the antenna nets.
export ECO_ANTENNA_ROUNDS ?= 0
# Farthest distance, in um, of an antenna pass diode from its gate
export ECO_DIODE_DISTANCE ?= 10
# Nets that the touch passes' route takes the wires off (as ECO_ROUTE_SCOPE),
# and whether it puts diodes beside the gate pins that break the antenna
# rule first. On run B10's ECO database the route of the 381 touched nets
# came to 6,902 violations after its first iteration and 4,182 after its
# fourth, 4,018 of them shorts all over the south band, so the touch route
# takes every net, as the ECO's route does.
export TOUCH_ROUTE_SCOPE ?= all
export TOUCH_ROUTE_DIODES ?= 1
export TOUCH_ROUTE_ATTEMPTS ?= 8
# Router iterations of an antenna pass round, which is undone if violations
# are left
export ECO_ANTENNA_ITERATIONS ?= 20
# A trunk guide on met1 or met2 longer than this many gcells goes to met3 or met4
export TRUNK_GUIDE_GCELLS ?= 4

STAGE_VARS_SCAN := $(MAX_SCAN_CHAIN) $(SCAN_CHAINS) $(SCAN_BAND) $(SCAN_DOMAIN_CHAINS)
STAGE_VARS_CTS := $(SETUP_MARGIN_NS) $(HOLD_MARGIN_NS) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUFFER_DISTANCE) $(CTS_EXTRA) $(CLOCK_FIELD_TAP_SINKS)
BACKEND_SETUP := flow/setup.tcl flow/backend_setup.tcl $(SDC_FILE)

$(call stamp,scan,$(STAGE_VARS_SCAN),$(BUILD)/place.stamp flow/setup.tcl flow/scan.tcl $(SDC_FILE))
$(call stamp,cts,$(STAGE_VARS_CTS),$(BUILD)/scan.stamp $(BACKEND_SETUP) flow/cts.tcl flow/clock_trunk.tcl flow/cts_repair.tcl flow/cts_hold.tcl)
$(call stamp,grt,$(GRT_LAYER_ADJUSTMENT) $(GRT_ITERATIONS) $(GRT_ALLOW_CONGESTION) $(GRT_ANTENNA_MARGIN) $(TRUNK_GUIDE_GCELLS),$(BUILD)/cts.stamp $(BACKEND_SETUP) flow/global_route.tcl flow/trunk_guides.tcl)
$(call stamp,route,$(DROUTE_END_ITER) $(ROUTE_ANTENNA_ROUNDS),$(BUILD)/grt.stamp $(BACKEND_SETUP) flow/route.tcl)
$(call stamp,eco,$(SETUP_MARGIN_NS) $(HOLD_MARGIN_NS) $(RESET_BRANCH_LOADS) $(RING_SCAN_DELAY_CELL) $(ECO_REPEATER_SPACING) $(ECO_ROOM_DISPLACEMENT),$(BUILD)/route.stamp $(BACKEND_SETUP) flow/parasitics.tcl flow/extract.tcl flow/eco.tcl flow/eco_cells.tcl)
$(call stamp,eco_route,$(ECO_ROOM_DISPLACEMENT) $(ECO_ROUTE_SCOPE) $(ECO_ROUTE_HALO) $(ECO_ROUTE_ATTEMPTS) $(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_ROUND_ITERATIONS),$(BUILD)/eco.stamp $(BACKEND_SETUP) flow/eco_cells.tcl flow/eco_route.tcl)
$(call stamp,touch,$(SETUP_MARGIN_NS) $(HOLD_MARGIN_NS) $(ECO_REPEATER_SPACING) $(ECO_ROOM_DISPLACEMENT) $(TOUCH_ROUTE_SCOPE) $(TOUCH_ROUTE_DIODES) $(TOUCH_ROUTE_ATTEMPTS) $(ECO_ROUTE_HALO) $(ECO_ROUTE_ROUND_ITERATIONS),$(BUILD)/eco_route.stamp $(BACKEND_SETUP) flow/parasitics.tcl flow/extract.tcl flow/eco.tcl flow/eco_cells.tcl flow/eco_route.tcl)
$(call stamp,eco_antenna,$(ECO_ANTENNA_ROUNDS) $(ECO_DIODE_DISTANCE) $(ECO_ANTENNA_ITERATIONS) $(TOUCH_ROUTE_ATTEMPTS),$(BUILD)/touch.stamp $(BACKEND_SETUP) flow/eco_cells.tcl flow/eco_antenna.tcl)
$(call stamp,finish,,$(BUILD)/eco_antenna.stamp $(BACKEND_SETUP) flow/finish.tcl flow/stream.py)

BACKEND_OPENROAD := NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD)

.PHONY: scan cts global-route route eco finish gds backend check-clocks report-modes layout-image

backend: gds

# SCAN STITCHING
scan: $(BUILD)/3_scan.odb
$(BUILD)/3_scan.odb: $(BUILD)/scan.stamp $(BUILD)/3_place.odb
	$(call run_stage,3_scan,$(BACKEND_OPENROAD) flow/scan.tcl)

# CLOCK TREE
# The tree, setup repair at the slow corner, and hold repair one corner
# and mode at a time (func_high at ff, scan_shift at ss and at ff), each in its
# own session.
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_1_cts.odb: $(BUILD)/cts.stamp $(BUILD)/3_scan.odb
	$(call run_stage,4_1_cts,$(BACKEND_OPENROAD) flow/cts.tcl)

$(BUILD)/4_2_cts_setup.odb: $(BUILD)/cts.stamp $(BUILD)/4_1_cts.odb
	$(call run_stage,4_2_cts_setup,CORNERS=slow $(BACKEND_OPENROAD) flow/cts_repair.tcl)

$(BUILD)/4_3_cts_hold.odb: $(BUILD)/cts.stamp $(BUILD)/4_2_cts_setup.odb
	$(call run_stage,4_3_cts_hold,CORNERS=fast SIGNOFF_MODE=func_high HOLD_STAGES="4_2_cts_setup 4_3_cts_hold" $(BACKEND_OPENROAD) flow/cts_hold.tcl)

$(BUILD)/4_4_cts_shift.odb: $(BUILD)/cts.stamp $(BUILD)/4_3_cts_hold.odb
	$(call run_stage,4_4_cts_shift,CORNERS=slow SIGNOFF_MODE=scan_shift HOLD_STAGES="4_3_cts_hold 4_4_cts_shift" $(BACKEND_OPENROAD) flow/cts_hold.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp $(BUILD)/4_4_cts_shift.odb
	$(call run_stage,4_cts,CORNERS=fast SIGNOFF_MODE=scan_shift HOLD_STAGES="4_4_cts_shift 4_cts" $(BACKEND_OPENROAD) flow/cts_hold.tcl)

# ROUTING
global-route: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/grt.stamp $(BUILD)/4_cts.odb
	$(call run_stage,5_1_grt,CORNERS=slow $(BACKEND_OPENROAD) flow/global_route.tcl)

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/route.stamp $(BUILD)/5_1_grt.odb
	$(call run_stage,5_route,NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl)

# ECO ON THE ROUTED DATABASE
# Edits and repairs on the routed stage's extraction, one corner and mode a
# pass, new cells in free sites with every other cell locked, then diodes
# beside the gate pins that break the antenna rule and a detailed route of
# the changed nets and their neighbours' nets (flow/eco_route.tcl).
ECO_SESSION := ECO_EXTRACTED=5_route $(OPENROAD) flow/eco.tcl
eco: $(BUILD)/5_8_eco_antenna.odb

# The routed stage's extraction, one corner a session
$(BUILD)/5_route_%.spef: $(BUILD)/eco.stamp $(BUILD)/5_route.odb
	$(call run_stage,5_route_$*_spef,CORNERS=$* CHECK_STAGE=5_route NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/extract.tcl)

$(BUILD)/5_2_eco_setup.odb: $(BUILD)/eco.stamp $(BUILD)/5_route.odb $(BUILD)/5_route_slow.spef $(BUILD)/5_route_fast.spef
	$(call run_stage,5_2_eco_setup,ECO_PASS=setup ECO_STAGES="5_route 5_2_eco_setup" NUM_THREADS=$(BACKEND_THREADS) CORNERS=slow SIGNOFF_MODE=func_high $(ECO_SESSION))

$(BUILD)/5_3_eco_hold.odb: $(BUILD)/eco.stamp $(BUILD)/5_2_eco_setup.odb
	$(call run_stage,5_3_eco_hold,ECO_PASS=hold ECO_STAGES="5_2_eco_setup 5_3_eco_hold" NUM_THREADS=$(BACKEND_THREADS) CORNERS=fast SIGNOFF_MODE=func_high $(ECO_SESSION))

$(BUILD)/5_4_eco_shift.odb: $(BUILD)/eco.stamp $(BUILD)/5_3_eco_hold.odb
	$(call run_stage,5_4_eco_shift,ECO_PASS=shift ECO_STAGES="5_3_eco_hold 5_4_eco_shift" NUM_THREADS=$(BACKEND_THREADS) CORNERS=slow SIGNOFF_MODE=scan_shift $(ECO_SESSION))

$(BUILD)/5_5_eco_shift_hold.odb: $(BUILD)/eco.stamp $(BUILD)/5_4_eco_shift.odb
	$(call run_stage,5_5_eco_shift_hold,ECO_PASS=hold ECO_STAGES="5_4_eco_shift 5_5_eco_shift_hold" NUM_THREADS=$(BACKEND_THREADS) CORNERS=fast SIGNOFF_MODE=scan_shift $(ECO_SESSION))

$(BUILD)/5_6_eco.odb: $(BUILD)/eco_route.stamp $(BUILD)/5_5_eco_shift_hold.odb
	$(call run_stage,5_6_eco,ECO_PASS=route ECO_ROUTE_DIODES=1 ECO_STAGES="5_5_eco_shift_hold 5_6_eco" NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl)

# TOUCH-UP OF THE ROUTED ECO
# The same edit passes on the ECO's routed database with its own extraction:
# slew, capacitance and setup in func_low at ss, setup by sizing in func_high
# at ss, hold in scan shift and in func_high at ff, and a route of every net
# after diodes beside the gate pins that break the antenna rule.
TOUCH_SESSION := ECO_EXTRACTED=5_6_eco $(OPENROAD) flow/eco.tcl

$(BUILD)/5_6_eco_%.spef: $(BUILD)/touch.stamp $(BUILD)/5_6_eco.odb
	$(call run_stage,5_6_eco_$*_spef,CORNERS=$* CHECK_STAGE=5_6_eco NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/extract.tcl)

$(BUILD)/5_7_1_touch.odb: $(BUILD)/touch.stamp $(BUILD)/5_6_eco.odb $(BUILD)/5_6_eco_slow.spef $(BUILD)/5_6_eco_fast.spef
	$(call run_stage,5_7_1_touch,ECO_PASS=touch ECO_STAGES="5_6_eco 5_7_1_touch" NUM_THREADS=$(BACKEND_THREADS) CORNERS=slow SIGNOFF_MODE=func_low $(TOUCH_SESSION))

$(BUILD)/5_7_2_touch_setup.odb: $(BUILD)/touch.stamp $(BUILD)/5_7_1_touch.odb
	$(call run_stage,5_7_2_touch_setup,ECO_PASS=touch_setup ECO_STAGES="5_7_1_touch 5_7_2_touch_setup" NUM_THREADS=$(BACKEND_THREADS) CORNERS=slow SIGNOFF_MODE=func_high $(TOUCH_SESSION))

$(BUILD)/5_7_3_touch_shift_hold.odb: $(BUILD)/touch.stamp $(BUILD)/5_7_2_touch_setup.odb
	$(call run_stage,5_7_3_touch_shift_hold,ECO_PASS=hold ECO_STAGES="5_7_2_touch_setup 5_7_3_touch_shift_hold" NUM_THREADS=$(BACKEND_THREADS) CORNERS=fast SIGNOFF_MODE=scan_shift $(TOUCH_SESSION))

$(BUILD)/5_7_4_touch_hold.odb: $(BUILD)/touch.stamp $(BUILD)/5_7_3_touch_shift_hold.odb
	$(call run_stage,5_7_4_touch_hold,ECO_PASS=hold ECO_STAGES="5_7_3_touch_shift_hold 5_7_4_touch_hold" NUM_THREADS=$(BACKEND_THREADS) CORNERS=fast SIGNOFF_MODE=func_high $(TOUCH_SESSION))

$(BUILD)/5_7_5_touch_route.odb: $(BUILD)/touch.stamp $(BUILD)/5_7_4_touch_hold.odb
	$(call run_stage,5_7_5_touch_route,ECO_PASS=route ECO_STAGES="5_7_4_touch_hold 5_7_5_touch_route" ECO_ROUTE_SCOPE=$(TOUCH_ROUTE_SCOPE) ECO_ROUTE_DIODES=$(TOUCH_ROUTE_DIODES) ECO_ROUTE_ATTEMPTS=$(TOUCH_ROUTE_ATTEMPTS) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl)

$(BUILD)/5_8_eco_antenna.odb: $(BUILD)/eco_antenna.stamp $(BUILD)/5_7_5_touch_route.odb
	$(call run_stage,5_8_eco_antenna,ECO_PASS=antenna ECO_STAGES="5_7_5_touch_route 5_8_eco_antenna" ECO_ROUTE_ATTEMPTS=$(TOUCH_ROUTE_ATTEMPTS) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_antenna.tcl)

# FINISH
finish: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/finish.stamp $(BUILD)/5_8_eco_antenna.odb
	$(call run_stage,6_final,$(BACKEND_OPENROAD) flow/finish.tcl)

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/finish.stamp $(BUILD)/6_final.odb
	$(call run_stage,6_gds,klayout -zz -r flow/stream.py)

# CLOCK CHECKS
# Skew and insertion of core_clk and link_clk, and the timestamp's Gray bus,
# in every mode at each corner, one corner a session. CLOCK_STAGE names the
# database; a limit can be tightened on the command line (CORE_SKEW_NS=...).
CLOCK_STAGE ?= 6_final
check-clocks: $(BUILD)/$(CLOCK_STAGE).odb
	@mkdir -p $(LOGS)
	@failed=0; \
	for mode in $(MODES); do \
	  for corner in slow typical fast; do \
	    log=$(LOGS)/check_clocks_$${mode}_$$corner.log; \
	    SIGNOFF_MODE=$$mode CORNERS=$$corner CHECK_STAGE=$(CLOCK_STAGE) $(OPENROAD) scripts/check_clocks.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(pass|FAIL|CHECK)' $$log || { tail -n 5 $$log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# SCAN SHIFT SIMULATION
# Every chain of the stage's netlist shifts a random stream in test mode,
# with the kit's cell models at unit delay; chain lengths come from the scan
# stage's report. SCAN_LENGTH_OFFSET gives them a wrong length on purpose.
SCAN_STAGE ?= 6_final
SCAN_LENGTH_OFFSET ?= 0
SCAN_SIM := $(BUILD)/scan_sim
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: check-scan
check-scan: $(BUILD)/$(SCAN_STAGE).odb
	@mkdir -p $(SCAN_SIM) $(LOGS)
	NETLIST_DB=$< NETLIST_V=$(SCAN_SIM)/$(SCAN_STAGE).v $(OPENROAD) flow/write_netlist.tcl > $(LOGS)/check_scan.log 2>&1
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $(SCAN_SIM)/scan_shift.vvp \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_STUB) $(SCAN_SIM)/$(SCAN_STAGE).v \
	  scripts/scan_shift_tb.sv >> $(LOGS)/check_scan.log 2>&1
	vvp -n $(SCAN_SIM)/scan_shift.vvp \
	  $$(awk -v offset=$(SCAN_LENGTH_OFFSET) 'NR > 1 && $$1 ~ /^[0-9]+$$/ { printf "+length%d=%d ", $$1, $$3 + offset }' $(REPORTS)/scan_chains.txt) \
	  > $(SCAN_SIM)/scan_shift.log 2>&1
	@grep -E '^(pass|FAIL|SCAN)' $(SCAN_SIM)/scan_shift.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_SIM)/scan_shift.log

# TIMING BY MODE
# Setup and hold by clock in every mode at each corner, one session each, as
# the SDC stands; FLOW_VIEW=1 reads it as the repair stages do.
REPORT_STAGE ?= 4_cts
report-modes: $(BUILD)/$(REPORT_STAGE).odb
	@mkdir -p $(LOGS)
	@for mode in $(MODES); do \
	  for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode CORNERS=$$corner CHECK_STAGE=$(REPORT_STAGE) $(OPENROAD) flow/report_modes.tcl \
	      > $(LOGS)/report_modes_$${mode}_$$corner.log 2>&1 || { tail -n 5 $(LOGS)/report_modes_$${mode}_$$corner.log; exit 1; }; \
	    tail -n 9 $(LOGS)/report_modes_$${mode}_$$corner.log; \
	  done; \
	done

# LAYOUT PICTURE
# met2 to met4 of the final GDS, for the README.
layout-image: $(BUILD)/6_final.png
$(BUILD)/6_final.png: $(BUILD)/6_final.gds flow/layout_image.py
	IMAGE_PNG=$@ klayout -zz -r flow/layout_image.py > $(LOGS)/layout_image.log 2>&1 || { tail -n 20 $(LOGS)/layout_image.log; exit 1; }

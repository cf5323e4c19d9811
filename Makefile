DESIGN := frostfish_evr
include flow/settings.mk

NUM_THREADS ?= 4
PLACE_THREADS ?= $(NUM_THREADS)
RTL_FILELIST ?= rtl/files.f

BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
VIEWS := $(BUILD)/views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# KIT
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_VERILOG := $(SRAM_DIR)/verilog/$(SRAM_NAME).v
export SRAM_STUB := $(VIEWS)/$(SRAM_NAME)_stub.v
export SRAM_LEF_RUN := $(VIEWS)/$(SRAM_NAME).lef
export SRAM_LIB_RUN := $(VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
export LIB_SLOW := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_TYPICAL := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export TIE_HI := sky130_fd_sc_hd__conb_1 HI
export TIE_LO := sky130_fd_sc_hd__conb_1 LO
export ASSIGN_BUFFER := sky130_fd_sc_hd__buf_2 A X
export TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* \
  sky130_fd_sc_hd__dlymetal*

export DESIGN SLOTS NUM_THREADS RTL_FILELIST
export BUILD_DIR := $(BUILD)
export SDC_FILE := constraints/$(DESIGN).sdc
export SIGNOFF_MODE ?= func_high

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -c

# STAMPS
# Each stage has a stamp holding the hash of its inputs, its settings and the
# stamp of the stage before it. A stamp is rewritten only when the hash
# changes, and a stage whose output records the same hash is not run again,
# so a restored build folder is reused whatever the file dates.
RTL_FILES = $(RTL_FILELIST) $(wildcard rtl/*.sv rtl/*.svh)

define stamp
$(shell mkdir -p $(BUILD) && hash=$$( { echo '$(2)'; cat $(3) 2>/dev/null; } | sha1sum | cut -d' ' -f1 ) && \
  { [ "$$(cat $(BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ] || echo $$hash > $(BUILD)/$(1).stamp; })
endef

STAGE_VARS_VIEWS := $(SRAM_LEF) $(SRAM_LIB)
STAGE_VARS_SYNTH := SLOTS=$(SLOTS) ABC_DELAY_PS=$(ABC_DELAY_PS) DONT_USE=$(DONT_USE_CELLS)
STAGE_VARS_FLOOR := $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(SOUTH_BAND) $(SRAM_CHANNEL) \
  $(MACRO_HALO) $(MACRO_GRID_PITCH) $(MACRO_GRID_OFFSET) $(MAX_SCAN_CHAIN)
STAGE_VARS_PDN := $(STRAP_WIDTH) $(STRAP_PITCH)
STAGE_VARS_GLOBAL := $(PLACE_DENSITY) $(PLACE_ROUTABILITY) $(LINK_STRIP)
STAGE_VARS_PLACE := $(SETUP_MARGIN_NS) $(FLAG_GROUP_RISE) $(MAX_FANOUT)

$(call stamp,views,$(STAGE_VARS_VIEWS),flow/sram_views.tcl $(SRAM_LEF) $(SRAM_LIB) $(SRAM_VERILOG))
$(call stamp,synth,$(STAGE_VARS_SYNTH),$(BUILD)/views.stamp flow/synth.tcl $(RTL_FILES))
$(call stamp,floorplan,$(STAGE_VARS_FLOOR),$(BUILD)/synth.stamp flow/setup.tcl flow/floorplan.tcl $(PIN_ORDER_NORTH))
$(call stamp,pdn,$(STAGE_VARS_PDN),$(BUILD)/floorplan.stamp flow/setup.tcl flow/pdn.tcl)
$(call stamp,global,$(STAGE_VARS_GLOBAL),$(BUILD)/pdn.stamp flow/setup.tcl flow/global_place.tcl $(SDC_FILE))
$(call stamp,place,$(STAGE_VARS_PLACE),$(BUILD)/global.stamp flow/setup.tcl flow/place.tcl $(SDC_FILE))

# Run one stage: skip it when its output records the current stamp, else run
# the tool with a log and note the output's stamp and the run time.
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@if [ -f $@ ] && cmp -s $< $@.stamp; then \
	  echo "$(1): up to date"; touch $@; \
	else \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  $(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; rm -f $@; exit 1; }; \
	  cp $< $@.stamp; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/run_times.txt; \
	fi
endef

.PHONY: all views synth floorplan pdn global-place place ci-flow ci-checks early check-floorplan image clean-design

all: place

# VIEWS
views: $(BUILD)/views.done
$(BUILD)/views.done: $(BUILD)/views.stamp
	$(call run_stage,views,VIEW_DIR=$(VIEWS) tclsh flow/sram_views.tcl && touch $@)

# SYNTHESIS
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.stamp $(BUILD)/views.done
	$(call run_stage,1_synth,$(YOSYS) flow/synth.tcl)

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp $(BUILD)/1_synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# POWER GRID
pdn: $(BUILD)/2_pdn.odb
$(BUILD)/2_pdn.odb: $(BUILD)/pdn.stamp $(BUILD)/2_floorplan.odb
	$(call run_stage,2_pdn,$(OPENROAD) flow/pdn.tcl)

# PLACEMENT
# Global placement alone is what CI places; repair and legalization follow.
global-place: $(BUILD)/3_1_place_gp.odb
$(BUILD)/3_1_place_gp.odb: $(BUILD)/global.stamp $(BUILD)/2_pdn.odb
	$(call run_stage,3_1_place_gp,NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) flow/global_place.tcl)

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/place.stamp $(BUILD)/3_1_place_gp.odb
	$(call run_stage,3_place,NUM_THREADS=$(PLACE_THREADS) $(OPENROAD) flow/place.tcl)

# CHECKS
# The placed design against its constraints, macros and grid in every mode,
# then the floorplan and scan targets, then sign-off's early run. CHECK_STAGE
# names the database: CI checks the global placement.
CHECK_STAGE ?= 3_place
MODES := func_high func_low scan_shift
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

ci-checks: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	@for mode in $(MODES); do \
	  SIGNOFF_MODE=$$mode CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_checks_$$mode.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|note|CI CHECKS)' $(LOGS)/ci_checks_$$mode.log || tail -n 20 $(LOGS)/ci_checks_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	PLACED_DB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || \
	  { grep -E '^(FAIL|note|CHECK)' $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|note|CHECK)' $(LOGS)/check_floorplan.log

# Feed points of the IR check at both ends of every met5 strap, printed as
# the [power] table of the sign-off configuration.
.PHONY: power-sources
power-sources: $(BUILD)/2_pdn.odb
	@PLACED_DB=$(BUILD)/2_pdn.odb $(OPENROAD) scripts/power_sources.tcl

early: $(BUILD)/$(CHECK_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(CHECK_STAGE).odb

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory global-place && \
	$(MAKE) --no-print-directory ci-checks check-floorplan early CHECK_STAGE=3_1_place_gp && \
	echo "ci-flow $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/run_times.txt

# PICTURE
image: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/image.tcl flow/image.py
	IMAGE_DEF=$(BUILD)/3_place.def IMAGE_DOMAINS=$(BUILD)/3_place_domains.txt $(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1
	IMAGE_DEF=$(BUILD)/3_place.def IMAGE_DOMAINS=$(BUILD)/3_place_domains.txt IMAGE_PNG=$@ klayout -zz -r flow/image.py >> $(LOGS)/image.log 2>&1

clean-design:
	rm -rf $(BUILD)

# FOUR-STATE RESET
# Icarus on a netlist (the synthesized one by default) with every register
# unknown at the start: once each reset has acted, no control output may be
# unknown. The SRAM's kit model declares its memory after first use, which
# Icarus refuses, so a run-time copy moves the declaration up.
FOURSTATE_NETLIST ?= $(BUILD)/1_synth.v
FOURSTATE_DIR := build/fourstate
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: fourstate
fourstate: $(FOURSTATE_NETLIST)
	@mkdir -p $(FOURSTATE_DIR)
	awk '/^reg \[DATA_WIDTH-1:0\] *mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' \
	  $(SRAM_VERILOG) > $(FOURSTATE_DIR)/$(SRAM_NAME).v
	iverilog -g2012 -o $(FOURSTATE_DIR)/sim -DFUNCTIONAL '-DUNIT_DELAY=#0.1' -s fourstate_reset_tb \
	  scripts/fourstate_reset_tb.v $(FOURSTATE_NETLIST) $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v \
	  $(FOURSTATE_DIR)/$(SRAM_NAME).v > $(FOURSTATE_DIR)/build.log 2>&1 || { tail -n 20 $(FOURSTATE_DIR)/build.log; exit 1; }
	timeout 900 vvp -n $(FOURSTATE_DIR)/sim > $(FOURSTATE_DIR)/run.log 2>&1 || { tail -n 20 $(FOURSTATE_DIR)/run.log; exit 1; }
	@grep '^FOURSTATE' $(FOURSTATE_DIR)/run.log
	@grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/run.log

# MODELS
# The Murphi models of the sequencer's stall and skid and of the FIFO's
# pointer and reset protocol. Outside CI.
MODEL_DIR := build/model
RUMUR_CFLAGS := -O2 -mcx16

.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	@for name in sequencer fifo; do \
	  rumur --threads $(NUM_THREADS) --output $(MODEL_DIR)/$$name.c model/$$name.m > $(MODEL_DIR)/$$name.rumur.log 2>&1 && \
	  gcc $(RUMUR_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread && \
	  start=$$(date +%s) && \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'error|states' $(MODEL_DIR)/$$name.log | tail -n 2; \
	  echo "model $$name: exit $$status, $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# SEQUENCER EQUIVALENCE
# The stall and request logic was restructured after the RTL freeze of commit
# 2ef5425 without changing its function, which this proves, so the sequencer
# model's results still hold. The frozen module's skid-empty copies are set to
# the revision's count first, since that change of fanout is not the one
# under proof.
FROZEN_RTL := 2ef5425

.PHONY: sequencer-equivalence
sequencer-equivalence:
	@mkdir -p build/equivalence
	@git show $(FROZEN_RTL):rtl/evr_row_sequencer.sv | \
	  sed -e 's/^module evr_row_sequencer/module evr_row_sequencer_frozen/' \
	      -e 's|SELECT_COPIES = VECTORS / 8;|SELECT_COPIES = VECTORS / 4;|' \
	      -e 's|occupancy_from_skid\[v / 8\]|occupancy_from_skid[v / 4]|' > build/equivalence/evr_row_sequencer_frozen.sv
	@grep -c 'VECTORS / 4;\|v / 4\]' build/equivalence/evr_row_sequencer_frozen.sv | grep -qx 2 || \
	  { echo "sequencer-equivalence: the frozen module's copies were not found"; exit 1; }
	@yosys -q -l build/equivalence/sequencer.log scripts/sequencer_equivalence.ys > /dev/null 2>&1 || \
	  { grep -E 'unproven|ERROR' build/equivalence/sequencer.log | tail -n 3; echo "sequencer-equivalence: fail"; exit 1; }
	@grep -E 'are proven' build/equivalence/sequencer.log
	@echo "sequencer-equivalence: pass"

# LATENCY CHECK
# The RTL bounds a captured segment's first vector word at the FIFO inputs at
# age 4. The workload is run on two copies of the RTL with the packer's words
# one and two stages late: the first must pass, the second must meet the
# check's error.
LATENCY_DIR := build/latency
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: latency-check
latency-check:
	@for delay in 1 2; do \
	  dir=$(LATENCY_DIR)/delay_$$delay; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl model tb $$dir/ && \
	  patch -s -d $$dir -p1 < tests/cases/latency_delay_$$delay.patch && \
	  (cd $$dir && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --Mdir obj -o bench \
	    --top-module frostfish_evr_tb $(CURDIR)/tests/cases/cell_models.sv $(SRAM_MODEL) $(BENCH_FILES) > build.log 2>&1) || \
	    { echo "latency-check: delay $$delay did not build, see $$dir/build.log"; exit 1; }; \
	  (cd $$dir && timeout 600 obj/bench +verilator+seed+1 +test=workload +period_ns=11.111 > workload.log 2>&1); \
	  late=$$(grep -c 'first vector word later than 4 cycles' $$dir/workload.log); \
	  passed=$$(grep -c '^BENCH PASS' $$dir/workload.log); \
	  echo "latency-check: words $$delay stage(s) late: $$late late-word errors, bench pass $$passed"; \
	  if [ $$delay -eq 1 ] && { [ $$late -ne 0 ] || [ $$passed -ne 1 ]; }; then exit 1; fi; \
	  if [ $$delay -eq 2 ] && [ $$late -eq 0 ]; then exit 1; fi; \
	done; echo "latency-check: pass"

# FUNCTION
# The bench on the RTL, and the mutants once the bench passes.
.PHONY: bench ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/ci-function
	$(MAKE) --no-print-directory ci-mutants
	$(MAKE) --no-print-directory ci-flow NUM_THREADS=8

# signoff 1.6d's mutant runner writes a small script for each bench run and
# executes it at once from parallel threads; once in CI the kernel refused it
# with ETXTBSY ("Text file busy"), a race inside the tool, and the check
# ended in ERROR before any mutant ran. Only that message earns one repeat of
# the same check; any other outcome stands as the first run gave it.
.PHONY: ci-mutants
ci-mutants:
	@mkdir -p build/signoff
	@signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/ci-mutants 2>&1 | tee build/signoff/ci-mutants.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && grep -q 'Text file busy' build/signoff/ci-mutants.log; then \
	  echo "ci-mutants: the tool could not start its own run script (Text file busy); repeating the check once"; \
	  signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/ci-mutants; \
	else \
	  exit $$status; \
	fi

# BACK END
# Clock tree, routing and finish stages.
-include flow/backend.mk

# SIGN-OFF AND HAND-OFF
-include flow/signoff.mk

# HAND-OFF VIEWS
# The views of one stage for the top level. Each timing model is written in
# a session with one corner loaded: with several, the fast model took the
# slow corner's clock-to-output. Sessions run on HANDOFF_THREADS threads each,
# and make -j runs several at once.
HANDOFF_STAGE ?= 6_final
HANDOFF_THREADS ?= 1
HANDOFF := $(BUILD)/handoff
HANDOFF_DB := $(BUILD)/$(HANDOFF_STAGE).odb
HANDOFF_CORNERS := slow typical fast
HANDOFF_ROUTED := $(filter 5_% 6_%,$(HANDOFF_STAGE))

# Only the final stage has a GDS. An earlier stage hands off the rest, so
# that the top level can start before the block is routed.
HANDOFF_GDS := $(if $(filter 6_final,$(HANDOFF_STAGE)),$(BUILD)/6_final.gds)

HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/$(DESIGN),.lef .v _pwr.v .def)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_SDCS := $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_FILES := $(if $(HANDOFF_GDS),$(HANDOFF)/$(DESIGN).gds) $(HANDOFF_LAYOUT) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_SESSION := HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF) NUM_THREADS=$(HANDOFF_THREADS)
HANDOFF_SCRIPTS := flow/handoff.tcl $(BACKEND_SETUP)

.PHONY: handoff check-handoff check-handoff-lef check-handoff-models signoff FORCE
FORCE:

# The views follow the database and GDS by name, size and date, and the SDC
# by content. Make's own rules for the database are left out on purpose, so
# that handoff never starts the back end; the file below changes only when
# one of them does. The manifest is removed until every view has been
# written again.
$(HANDOFF)/source.txt: FORCE
	@mkdir -p $(@D) $(LOGS)
	@rm -f $(HANDOFF)/README.txt
	@for file in $(HANDOFF_DB) $(HANDOFF_GDS); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	@{ stat -c '%n %s %y' $(HANDOFF_DB) $(HANDOFF_GDS); sha1sum $(SDC_FILE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF)/source.txt
	cp $(HANDOFF_GDS) $@

# One OpenROAD session, logged and timed: $(1) names it, $(2) sets its view.
define handoff_session
	@echo "handoff $(1): running, log in $(LOGS)/handoff_$(1).log"
	@start=$$(date +%s); \
	$(2) $(HANDOFF_SESSION) $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff_$(1).log 2>&1 || \
	  { tail -n 20 $(LOGS)/handoff_$(1).log; exit 1; }; \
	echo "handoff_$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/run_times.txt
endef

# LAYOUT VIEWS
# Abstract with the pins' antenna areas, netlists and DEF from one session.
$(HANDOFF_LAYOUT) &: $(HANDOFF)/source.txt $(HANDOFF_SCRIPTS) $(CELL_LEF)
	$(call handoff_session,layout,HANDOFF_VIEW=layout CORNERS=typical)

# PARASITICS
# One extraction for each corner, which its timing models read.
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/source.txt $(HANDOFF_SCRIPTS)
	$(call handoff_session,$*_spef,HANDOFF_VIEW=parasitics CORNERS=$*)

# TIMING MODELS
# One session for each mode and corner, named by the file: the corner is the
# last word of the stem, the mode the rest.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(filter %_$(corner).lib,$(HANDOFF_LIBS)): $(HANDOFF)/$(DESIGN)_$(corner).spef))
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_SCRIPTS)
	$(call handoff_session,$*,HANDOFF_VIEW=timing SIGNOFF_MODE=$(subst _$(lastword $(subst _, ,$*)),,$*) CORNERS=$(lastword $(subst _, ,$*)))

# CONSTRAINTS
# The SDC of each mode, with its port budgets referred to registers measured
# on the typical extraction.
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF)/$(DESIGN)_typical.spef $(HANDOFF_SCRIPTS)
	$(call handoff_session,$*_sdc,HANDOFF_VIEW=constraints SIGNOFF_MODE=$* CORNERS=typical)

# CHECKS
# The abstract against the GDS and the pin plan, and each timing model in a
# small top under the port budgets of the specification. The model check
# fails on a model that is missing or unreadable, or on a budgeted pin that
# it cannot time; it reports negative margins but does not fail on them.
STA := sta -no_init -no_splash -exit
PYTHON_EXE ?= python3

check-handoff:
	@$(MAKE) --no-print-directory check-handoff-lef
	@$(MAKE) --no-print-directory check-handoff-models

check-handoff-lef:
	@mkdir -p $(LOGS)
	@$(PYTHON_EXE) flow/handoff_check_lef.py $(HANDOFF)/$(DESIGN).lef rtl/$(DESIGN).sv $(PIN_ORDER_NORTH) \
	  $(if $(HANDOFF_GDS),--gds $(HANDOFF)/$(DESIGN).gds) > $(LOGS)/handoff_check_lef.log 2>&1; \
	status=$$?; grep -E '^(FAIL|LEF CHECK)' $(LOGS)/handoff_check_lef.log || tail -n 5 $(LOGS)/handoff_check_lef.log; \
	exit $$status

check-handoff-models:
	@mkdir -p $(LOGS)
	@failed=0; negative=0; \
	printf '%-11s %-8s %9s  %-22s %9s  %s\n' mode corner setup pin hold pin; \
	for mode in $(MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(LOGS)/handoff_check_$${mode}_$$corner.log; \
	    HANDOFF_DIR=$(HANDOFF) MODEL_MODE=$$mode MODEL_CORNER=$$corner $(STA) flow/handoff_check_models.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^MARGIN' $$log | cut -d' ' -f2- || { grep -E '^(FAIL|Error)' $$log || tail -n 3 $$log; failed=1; }; \
	    grep -qE '^MARGIN .* -[0-9.]+ ' $$log && negative=$$((negative + 1)); \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "MODEL CHECK FAIL"; exit 1; fi; \
	echo "MODEL CHECK PASS: $(words $(HANDOFF_LIBS)) models read, every budgeted pin timed; $$negative with a negative margin"

# Every view must exist and hold something, and both checks must pass; the
# manifest lists the views.
handoff: $(HANDOFF_FILES)
	@missing=0; \
	for file in $^; do \
	  [ -s $$file ] || { echo "FAIL handoff: $$file is missing or empty"; missing=1; }; \
	done; \
	exit $$missing
	@$(MAKE) --no-print-directory check-handoff-lef
	@$(MAKE) --no-print-directory check-handoff-models
	@{ echo "Hand-off views of $(DESIGN), generated by make handoff (flow/signoff.mk, flow/handoff.tcl)"; \
	  echo "from $(strip $(HANDOFF_DB) $(HANDOFF_GDS)) and $(SDC_FILE), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes')."; \
	  echo "Figures through an SRAM rest on its typical-only timing view and are estimates."; \
	  echo; \
	  for file in $^; do \
	    name=$$(basename $$file); \
	    case $$name in \
	      *.gds) what="layout, cells streamed from the kit's GDS";; \
	      *.lef) what="abstract, every used layer covered, antenna areas on the signal pins";; \
	      *_pwr.v) what="netlist with supply pins";; \
	      *.v) what="netlist";; \
	      *.def) what="$(if $(HANDOFF_ROUTED),placed and routed,placed) design";; \
	      *.spef) stem=$${name#$(DESIGN)_}; what="$(if $(HANDOFF_ROUTED),parasitics at the $${stem%.spef} corner from the kit's extraction rules,parasitics estimated from placement)";; \
	      *.sdc) stem=$${name#$(DESIGN)_}; what="constraints of $${stem%.sdc}, standalone";; \
	      *.lib) stem=$${name#$(DESIGN)_}; stem=$${stem%.lib}; what="timing model, $${stem%_*} at the $${stem##*_} corner";; \
	    esac; \
	    printf '%-40s %11d  %s\n' $$name $$(stat -c %s $$file) "$$what"; \
	  done; } > $(HANDOFF)/README.txt
	@cat $(HANDOFF)/README.txt
	@echo "HANDOFF PASS: $(words $^) views of $(HANDOFF_STAGE) in $(HANDOFF)"

# FULL RUN
# Outside CI: the back end to GDS, the hand-off views, the sign-off command
# and the project's own checks on the final database. Each step runs
# whatever the steps before it gave. The sign-off step passes only when the
# command's last line is SIGNOFF PASS.
# Cores for the sign-off command, and its record of the run's figures in
# runs/signoff.csv (SIGNOFF_RECORD= leaves the record alone).
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?= --record
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_SUMMARY := build/signoff/summary.txt
FINAL_NETLIST := $(BUILD)/6_final.v

define signoff_step
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "$(1): running, log in $(SIGNOFF_LOGS)/$(1).log"; \
	start=$$(date +%s); \
	if { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	printf '%-16s %-6s %7d  %s\n' $(1) $$result $$(( $$(date +%s) - start )) $(SIGNOFF_LOGS)/$(1).log | tee -a $(SIGNOFF_SUMMARY).rows
endef

define signoff_summary
	@{ printf '%-16s %-6s %7s  %s\n' step result seconds log; \
	  cat $(SIGNOFF_SUMMARY).rows; \
	  echo; \
	  verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/signoff.log 2>/dev/null); \
	  echo "Sign-off verdict: $${verdict:-none, the command did not finish}"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    "SIGNOFF OPEN"*) echo "SIGNOFF OPEN is not a sign-off: the misses in signoff/pending still stand.";; \
	    *) echo "Not signed off.";; \
	  esac; } > $(SIGNOFF_SUMMARY)
	@rm -f $(SIGNOFF_SUMMARY).rows
	@echo; cat $(SIGNOFF_SUMMARY)
	@! grep -q '^[^ ]* *FAIL ' $(SIGNOFF_SUMMARY)
endef

signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY))
	@rm -f $(SIGNOFF_SUMMARY).rows
	$(call signoff_step,backend,$(MAKE) --no-print-directory backend)
	$(call signoff_step,handoff,$(MAKE) --no-print-directory -j$(NUM_THREADS) handoff HANDOFF_STAGE=6_final HANDOFF_THREADS=1)
	$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(DESIGN); tail -n 1 $(SIGNOFF_LOGS)/signoff.log | grep -q '^SIGNOFF PASS')
	$(call signoff_step,check-scan,$(MAKE) --no-print-directory check-scan SCAN_STAGE=6_final)
	$(call signoff_step,fourstate,$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(FINAL_NETLIST))
	$(call signoff_step,check-clocks,$(MAKE) --no-print-directory check-clocks CLOCK_STAGE=6_final)
	$(call signoff_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=6_final)
	$(signoff_summary)

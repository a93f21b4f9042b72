# ============================================================================
# flow.mk: make targets for the implementation flow
# ============================================================================

FLOW_DIR     := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
NUM_CORES ?= 8

# The platform sets its own list, so the full list is passed on the command
# line. DFFHQx4 has no scan twin, and SDF and ICG cells enter only by script.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_DIR)config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE_CELLS)" \
       $(FLOW_ARGS)

RESULTS = $(FLOW_WORK)/results/asap7/isiro_vse/base
REPORTS = $(FLOW_WORK)/reports/asap7/isiro_vse/base
LOGS    = $(FLOW_WORK)/logs/asap7/isiro_vse/base

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final
synth:
	$(ORFS) synth
floorplan:
	$(ORFS) floorplan
place:
	$(ORFS) place
cts:
	$(ORFS) cts
route:
	$(ORFS) route
final:
	$(ORFS) finish
	$(MAKE) --no-print-directory -f $(FLOW_DIR)flow.mk eco

# Timing and limit repair on the routed database, in a flow variant of its
# own. Each round is one session on the last round's database and
# parasitics, and another follows only while a hold endpoint at FF is under
# ECO_HOLD_TARGET. When nothing is over a target the stock files are copied
# unchanged, so the final files are in ECO_RESULTS either way.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/isiro_vse/eco
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/isiro_vse/eco
ECO_LOGS    = $(FLOW_WORK)/logs/asap7/isiro_vse/eco

# The specification's section 11 aims at 6 ps of hold at FF for the chip's
# flat timing. Repair aims 3 ps higher, for the wires of the new buffers.
ECO_HOLD_TARGET  ?= 6
ECO_HOLD_MARGIN  ?= 9
ECO_SETUP_TARGET ?= 0
ECO_ROUNDS       ?= 3
export ECO_HOLD_TARGET ECO_HOLD_MARGIN ECO_SETUP_TARGET

.PHONY: eco
eco:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_input.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_input.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/5_eco_input.spef
	round=1; \
	while :; do \
	  ECO_ROUND=$$round $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_DIR)eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round run || exit 1; \
	  log=$(ECO_LOGS)/5_4_eco_$$round.log; \
	  if grep -q "^ECO: nothing to repair" $$log; then break; fi; \
	  test -s $(ECO_RESULTS)/6_1_fill.odb || exit 1; \
	  if grep -q "^ECO: round $$round done" $$log; then break; fi; \
	  grep -q "^ECO: hold still under target" $$log || exit 1; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "ECO: hold under target after $$round rounds"; exit 1; fi; \
	  mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_eco_input.odb; \
	  mv $(ECO_RESULTS)/5_eco_check.spef $(ECO_RESULTS)/5_eco_input.spef; \
	  round=$$((round + 1)); \
	done
	if [ -e $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	else \
	  for suffix in odb def v sdc spef gds; do cp $(RESULTS)/6_final.$$suffix $(ECO_RESULTS)/ || exit 1; done; \
	fi
	for suffix in odb def v sdc spef gds; do test -s $(ECO_RESULTS)/6_final.$$suffix || exit 1; done
	$(MAKE) --no-print-directory -f $(FLOW_DIR)flow.mk eco-report

# Wires of the ECO's database against the stock final database, net by net
.PHONY: eco-report
eco-report:
	mkdir -p $(ECO_REPORTS)
	: > $(ECO_REPORTS)/changed_nets.txt
	for file in $(wildcard $(ECO_RESULTS)/5_eco_changed_*.txt); do cat $$file >> $(ECO_REPORTS)/changed_nets.txt; done
	python3 $(PROJECT_ROOT)/scripts/compare_wires.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  --changed $(ECO_REPORTS)/changed_nets.txt | tee $(ECO_REPORTS)/wires.txt

# Rerun one stage and let the later ones follow from it, for example
# make -f flow/flow.mk redo-floorplan place
redo-%:
	$(ORFS) clean_$* $*

# Run one stage from the saved database of the one before, whatever has
# changed upstream, for example make -f flow/flow.mk stage-cts
stage-%:
	$(ORFS) do-$*

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

SYNTH_DB  ?= $(RESULTS)/1_synth.odb
PLACED_DB ?= $(RESULTS)/3_place.odb
PLACED_SDC ?= $(RESULTS)/3_place.sdc
TIMED_DB  ?= $(PLACED_DB)
TIMED_SDC ?= $(PLACED_SDC)

OPENROAD_CHECK = openroad -no_init -no_splash -threads 4 -exit

# Each check runs through scripts/run_check.sh, which lets a miss pass only
# while signoff/pending lists its key.
CHECK = $(PROJECT_ROOT)/scripts/run_check.sh

.PHONY: review-final
.PHONY: checks check-fanout-synth check-fanout check-slvt check-stage-balance check-floorplan check-supply check-scan-shift review-place
checks: check-fanout-synth check-fanout check-slvt check-stage-balance check-floorplan check-supply check-scan-shift

check-fanout-synth:
	DESIGN_FILE=$(SYNTH_DB) $(CHECK) fanout_synth $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_fanout.tcl
check-fanout:
	DESIGN_FILE=$(PLACED_DB) $(CHECK) fanout_placed $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_fanout.tcl
check-slvt:
	DESIGN_FILE=$(PLACED_DB) $(CHECK) slvt_share $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_slvt.tcl
check-stage-balance:
	DATABASE=$(TIMED_DB) SDC=$(TIMED_SDC) $(CHECK) stage_balance $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_stage_balance.tcl
check-floorplan:
	DESIGN_FILE=$(PLACED_DB) $(CHECK) floorplan $(OPENROAD_CHECK) -python $(PROJECT_ROOT)/scripts/check_floorplan.py
check-supply:
	DESIGN_FILE=$(PLACED_DB) $(CHECK) supply $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_supply.tcl
check-scan-shift:
	DESIGN_FILE=$(PLACED_DB) SCAN_SHIFT_WORK=$(FLOW_WORK)/scan_shift $(CHECK) scan_shift $(PROJECT_ROOT)/scripts/check_scan_shift.sh

# ----------------------------------------------------------------------------
# Own checks on the routed and filled database
# ----------------------------------------------------------------------------

FINAL_DB   ?= $(ECO_RESULTS)/6_final.odb
FINAL_SPEF ?= $(ECO_RESULTS)/6_final.spef
FUNC_SDC   ?= $(PROJECT_ROOT)/constraints/isiro_vse_func.sdc

.PHONY: checks-final check-fanout-final check-slvt-final check-stage-balance-final check-scan-shift-final check-ir-sources check-floorplan-final check-scan-capture-final
checks-final: check-fanout-final check-slvt-final check-stage-balance-final check-scan-shift-final check-ir-sources check-floorplan-final check-scan-capture-final

# Load, capture and unload of every chain against the RTL, in the placed
# database's chain order
check-scan-capture-final:
	DESIGN_FILE=$(FINAL_DB) SCAN_CAPTURE_ORDER=$(PLACED_DB) SCAN_CAPTURE_WORK=$(FLOW_WORK)/scan_capture_final \
	  $(CHECK) scan_capture_final $(PROJECT_ROOT)/scripts/check_scan_capture.sh

# The spare cells must come through repair, fill and the ECO stage unchanged.
check-floorplan-final:
	DESIGN_FILE=$(FINAL_DB) $(CHECK) floorplan_final $(OPENROAD_CHECK) -python $(PROJECT_ROOT)/scripts/check_floorplan.py

check-fanout-final:
	DESIGN_FILE=$(FINAL_DB) $(CHECK) fanout_final $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_fanout.tcl
check-slvt-final:
	DESIGN_FILE=$(FINAL_DB) $(CHECK) slvt_share_final $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_slvt.tcl
check-stage-balance-final:
	DATABASE=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(FINAL_SPEF) \
	  $(CHECK) stage_balance $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/check_stage_balance.tcl
check-scan-shift-final:
	DESIGN_FILE=$(FINAL_DB) SCAN_SHIFT_WORK=$(FLOW_WORK)/scan_shift_final \
	  $(CHECK) scan_shift_final $(PROJECT_ROOT)/scripts/check_scan_shift.sh

# The committed IR feed points must be the ones that the routed database gives.
SOURCES ?= $(PROJECT_ROOT)/signoff/isiro_vse.sources.toml
check-ir-sources:
	mkdir -p $(FLOW_WORK)/ir_sources
	DESIGN_FILE=$(FINAL_DB) SOURCES_FILE=$(FLOW_WORK)/ir_sources/isiro_vse.sources.toml \
	  $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/ir_sources.tcl
	diff $(SOURCES) $(FLOW_WORK)/ir_sources/isiro_vse.sources.toml

# IR feed points for sign-off, from the M7 straps of the routed database
.PHONY: ir-sources
ir-sources:
	DESIGN_FILE=$(FINAL_DB) SOURCES_FILE=$(PROJECT_ROOT)/signoff/isiro_vse.sources.toml \
	  $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/ir_sources.tcl

# Worst paths, congestion map and pictures of the placed design
review-place:
	DATABASE=$(PLACED_DB) SDC=$(PLACED_SDC) REVIEW_DIR=$(FLOW_WORK)/review/place \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_settings -threads 4 -gui $(FLOW_DIR)review.tcl

# Hold buffers of the final database by path class, at FF on its parasitics
.PHONY: report-hold-buffers
report-hold-buffers:
	mkdir -p $(FLOW_WORK)/review
	DATABASE=$(FINAL_DB) SPEF=$(FINAL_SPEF) SDC=$(PROJECT_ROOT)/constraints/isiro_vse_flow.sdc \
	  $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/report_hold_buffers.tcl \
	  | tee $(FLOW_WORK)/review/hold_buffers.txt

# Figures of the known layout risks from the final database
.PHONY: report-risks
report-risks:
	DATABASE=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(FINAL_SPEF) \
	  $(OPENROAD_CHECK) $(PROJECT_ROOT)/scripts/report_risks.tcl

# Worst paths at SS from the extracted parasitics, and pictures of the final
# database
review-final:
	DATABASE=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(FINAL_SPEF) REVIEW_DIR=$(FLOW_WORK)/review/final \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_settings -threads 4 -gui $(FLOW_DIR)review.tcl

# The README's picture, the units picture of review-final at 800 x 400
.PHONY: layout-picture
layout-picture: review-final
	magick $(FLOW_WORK)/review/final/units.png -resize 800x400 -colors 256 PNG8:$(PROJECT_ROOT)/runs/layout.png

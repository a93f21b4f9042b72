# ============================================================================
# eco.mk: release 1.2, the rejected-frame flag as a metal-only ECO
# ============================================================================

ECO_DIR      := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ECO_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
PYTHON_EXE ?= python3

FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
NUM_CORES ?= 8
FLOW      = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk FLOW_WORK=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

FROZEN_RESULTS = $(FLOW_WORK)/results/asap7/isiro_vse/eco
METAL_RESULTS  = $(FLOW_WORK)/results/asap7/isiro_vse/metal_eco
METAL_REPORTS  = $(FLOW_WORK)/reports/asap7/isiro_vse/metal_eco
METAL_LOGS     = $(FLOW_WORK)/logs/asap7/isiro_vse/metal_eco
PATCH_RESULTS  = $(FLOW_WORK)/results/asap7/isiro_vse/patch_synth

# ----------------------------------------------------------------------------
# Patched copy of the RTL, model, cases and benches
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The patch applies to a copy, which
# eco/design.json names.
ECO_SOURCE = $(PROJECT_ROOT)/build/eco/source
ECO_PATCH  = $(ECO_DIR)rejected_flag.patch

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_ROOT) && cp -r rtl tb model tests sim $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)

# The patched cases must be what the patched generator writes.
.PHONY: eco-model-test eco-check-cases
eco-model-test:
	cd $(ECO_SOURCE) && python3 -m unittest discover -s model -v

eco-check-cases:
	rm -rf $(PROJECT_ROOT)/build/eco/cases-check
	cd $(ECO_SOURCE) && python3 model/generate_cases.py --out $(PROJECT_ROOT)/build/eco/cases-check
	diff -r -x summary.txt -x markers $(ECO_SOURCE)/tests/cases $(PROJECT_ROOT)/build/eco/cases-check

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The ECO netlist is compared with this netlist, as the frozen one is with
# the synthesis of the frozen RTL.
.PHONY: patch-synth
patch-synth:
	test -f $(ECO_SOURCE)/rtl/beam_unit.sv
	$(FLOW) FLOW_ARGS="FLOW_VARIANT=patch_synth VERILOG_FILES='$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))'" synth

# ----------------------------------------------------------------------------
# Metal-only ECO on the frozen final database
# ----------------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
       FLOW_VARIANT=metal_eco

# The edits and global route, then obstruction strips that hold the clock
# tree's rule spacing near the changed nets, then the detailed route. A strip
# that the router's check finds in a marker is taken out, and the check is
# repeated until no marker names a strip.
STRIPS = STRIPS_IN=$(METAL_RESULTS)/5_metal_grt.odb STRIPS_OUT=$(METAL_RESULTS)/5_metal_strips.odb \
         STRIPS_CHANGED=$(METAL_RESULTS)/5_metal_changed.txt

.PHONY: metal-eco metal-eco-report
metal-eco:
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	for suffix in odb sdc spef; do cp $(FROZEN_RESULTS)/6_final.$$suffix $(METAL_RESULTS)/5_metal_input.$$suffix || exit 1; done
	$(ORFS) RUN_SCRIPT=$(ECO_DIR)metal_eco.tcl RUN_LOG_NAME_STEM=5_metal_eco run
	grep -q "^METAL_ECO: edits and global route written" $(METAL_LOGS)/5_metal_eco.log
	$(STRIPS) $(ORFS) RUN_SCRIPT=$(ECO_DIR)rule_strips.py RUN_LOG_NAME_STEM=5_metal_strips run
	grep -q "^RULE_STRIPS: .* written" $(METAL_LOGS)/5_metal_strips.log
	for round in 1 2 3; do \
	  $(STRIPS) STRIPS_RPT=$(METAL_REPORTS)/5_metal_strips_$$round.rpt \
	    $(ORFS) RUN_SCRIPT=$(ECO_DIR)strip_check.tcl RUN_LOG_NAME_STEM=5_metal_strip_check_$$round run || exit 1; \
	  grep -q "^STRIP_CHECK: .* checked" $(METAL_LOGS)/5_metal_strip_check_$$round.log || exit 1; \
	  STRIPS_OUT=$(METAL_RESULTS)/5_metal_strips.odb STRIPS_MARKERS=$(METAL_REPORTS)/5_metal_strips_$$round.rpt \
	    $(ORFS) RUN_SCRIPT=$(ECO_DIR)rule_strips.py RUN_LOG_NAME_STEM=5_metal_strip_prune_$$round run || exit 1; \
	  grep -q "^RULE_STRIPS: .* written" $(METAL_LOGS)/5_metal_strip_prune_$$round.log || exit 1; \
	  if grep -q "^RULE_STRIPS: [0-9]* markers, 0 with a strip" $(METAL_LOGS)/5_metal_strip_prune_$$round.log; then \
	    touch $(METAL_RESULTS)/5_metal_strips.clean; break; \
	  fi; \
	done
	test -f $(METAL_RESULTS)/5_metal_strips.clean
	$(ORFS) RUN_SCRIPT=$(ECO_DIR)metal_route.tcl RUN_LOG_NAME_STEM=5_metal_route run
	grep -q "^METAL_ROUTE: routed with 0 violations" $(METAL_LOGS)/5_metal_route.log
	test -s $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
	for suffix in odb def v sdc spef gds; do test -s $(METAL_RESULTS)/6_final.$$suffix || exit 1; done
	$(MAKE) --no-print-directory -f $(ECO_DIR)eco.mk metal-eco-report

# Wires of the ECO against the frozen final database, net by net, and the
# slack through each changed net before and after the ECO, flat at SS and
# FF in both modes on the extracted parasitics
TIMING = CORNERS="slow fast" TIMING_NETS=$(METAL_RESULTS)/5_metal_changed.txt \
         openroad -no_init -no_splash -threads 4 -exit $(ECO_DIR)metal_eco_timing.tcl

metal-eco-report:
	python3 $(PROJECT_ROOT)/scripts/compare_wires.py $(FROZEN_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def \
	  --changed $(METAL_RESULTS)/5_metal_changed.txt | tee $(METAL_REPORTS)/wires.txt
	for mode in func shift; do \
	  DATABASE=$(FROZEN_RESULTS)/6_final.odb SPEF=$(FROZEN_RESULTS)/6_final.spef \
	    SDC=$(PROJECT_ROOT)/constraints/isiro_vse_$$mode.sdc TIMING_OUT=$(METAL_REPORTS)/timing_frozen_$$mode.tsv \
	    $(TIMING) > $(METAL_LOGS)/timing_frozen_$$mode.log 2>&1 || exit 1; \
	  DATABASE=$(METAL_RESULTS)/6_final.odb SPEF=$(METAL_RESULTS)/6_final.spef \
	    SDC=$(PROJECT_ROOT)/constraints/isiro_vse_$$mode.sdc TIMING_OUT=$(METAL_REPORTS)/timing_eco_$$mode.tsv \
	    $(TIMING) > $(METAL_LOGS)/timing_eco_$$mode.log 2>&1 || exit 1; \
	  echo "Slack through each changed net, $$mode mode (ps): before, after"; \
	  paste $(METAL_REPORTS)/timing_frozen_$$mode.tsv $(METAL_REPORTS)/timing_eco_$$mode.tsv \
	    | awk -F'\t' 'NR > 1 {printf "  %-32s setup %8s %8s   hold %8s %8s\n", $$1, $$2, $$7, $$4, $$9}'; \
	done | tee $(METAL_REPORTS)/timing.txt

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# The rebuilt frozen database must be release 1.1's layout: the final DEF by
# its checksum, the GDS layer by layer (its date records change every build).
CHECK = $(PROJECT_ROOT)/scripts/run_check.sh
BASE_RECORD = $(ECO_DIR)release_1_1_layout.txt

.PHONY: base-check base-record
base-check:
	$(CHECK) frozen_base $(PROJECT_ROOT)/scripts/check_frozen_base.sh \
	  $(FROZEN_RESULTS)/6_final.def $(FROZEN_RESULTS)/6_final.gds $(BASE_RECORD)

base-record:
	$(PROJECT_ROOT)/scripts/check_frozen_base.sh --record \
	  $(FROZEN_RESULTS)/6_final.def $(FROZEN_RESULTS)/6_final.gds $(BASE_RECORD)

# ----------------------------------------------------------------------------
# Views of release 1.2
# ----------------------------------------------------------------------------

VIEWS_ECO_DIR ?= $(PROJECT_ROOT)/build/views_eco
VIEWS = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/views.mk \
        VIEWS_SOURCE=$(METAL_RESULTS) VIEWS_DIR=$(VIEWS_ECO_DIR) \
        COMMITTED_VIEWS=$(PROJECT_ROOT)/views/eco

.PHONY: views-eco views-eco-readback views-eco-update
views-eco:
	$(VIEWS) views
views-eco-readback:
	$(VIEWS) views-readback
views-eco-update:
	$(VIEWS) views-update

# ----------------------------------------------------------------------------
# Own checks of release 1.2
# ----------------------------------------------------------------------------

METAL_DB   = $(METAL_RESULTS)/6_final.odb
METAL_SPEF = $(METAL_RESULTS)/6_final.spef
PLACED_DB  = $(FLOW_WORK)/results/asap7/isiro_vse/base/3_place.odb
export ECO_DESCRIPTION = $(METAL_RESULTS)/rejected_flag.json

.PHONY: checks-eco check-scan-shift-eco check-scan-capture-eco check-floorplan-eco check-ndr-spacing-eco \
        check-layers-eco check-limits-eco
checks-eco: check-scan-shift-eco check-scan-capture-eco check-floorplan-eco check-ndr-spacing-eco check-layers-eco \
            check-limits-eco

check-scan-shift-eco:
	DESIGN_FILE=$(METAL_DB) SCAN_SHIFT_WORK=$(FLOW_WORK)/scan_shift_eco \
	  $(CHECK) scan_shift_eco $(PROJECT_ROOT)/scripts/check_scan_shift.sh

check-scan-capture-eco:
	DESIGN_FILE=$(METAL_DB) SCAN_CAPTURE_ORDER=$(PLACED_DB) SCAN_CAPTURE_WORK=$(FLOW_WORK)/scan_capture_eco \
	  $(CHECK) scan_capture_eco $(PROJECT_ROOT)/scripts/check_scan_capture.sh

check-floorplan-eco:
	DESIGN_FILE=$(METAL_DB) $(CHECK) floorplan_eco \
	  openroad -no_init -no_splash -threads 4 -exit -python $(PROJECT_ROOT)/scripts/check_floorplan.py

# New wires against the clock tree's non-default rule, and the tree's own
# wires and marks against the frozen database's
check-ndr-spacing-eco:
	$(CHECK) ndr_spacing_eco openroad -no_init -no_splash -threads 4 -exit -python \
	  $(PROJECT_ROOT)/scripts/check_ndr_spacing.py $(METAL_DB) $(METAL_RESULTS)/5_metal_changed.txt \
	  --start $(FROZEN_RESULTS)/6_final.odb

# Every clock wire of release 1.1 against its rule's spacing. Release 1.1 is
# frozen and its approaches are known, so the target passes once the table is
# written (survey exit 1) and fails only when the survey cannot run (exit 2).
FROZEN_REPORTS = $(FLOW_WORK)/reports/asap7/isiro_vse/eco

.PHONY: clock-rule-report
clock-rule-report:
	mkdir -p $(FROZEN_REPORTS)
	openroad -no_init -no_splash -threads 4 -exit -python $(PROJECT_ROOT)/scripts/check_ndr_spacing.py \
	  $(FROZEN_RESULTS)/6_final.odb --survey > $(FROZEN_REPORTS)/clock_rule.txt; \
	  status=$$?; cat $(FROZEN_REPORTS)/clock_rule.txt; test $$status -le 1

# The router's own check over the whole die, on the frozen database and on
# the ECO's, with the clock tree's rules as the databases hold them: the ECO
# may add no marker (the frozen database's own markers stand as they are).
ROUTER_CHECK = openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ECO_DIR)router_check.tcl
MARKER_CASES = $(PROJECT_ROOT)/tests/cases/markers
COMPARE_MARKERS = python3 $(PROJECT_ROOT)/scripts/compare_markers.py

.PHONY: router-check-eco router-check-selftest
router-check-eco:
	mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	ROUTER_CHECK_DB=$(FROZEN_RESULTS)/6_final.odb ROUTER_CHECK_RPT=$(METAL_REPORTS)/router_frozen.rpt \
	  $(ROUTER_CHECK) > $(METAL_LOGS)/router_frozen.log 2>&1; test $$? -le 1
	ROUTER_CHECK_DB=$(METAL_DB) ROUTER_CHECK_RPT=$(METAL_REPORTS)/router_eco.rpt \
	  $(ROUTER_CHECK) > $(METAL_LOGS)/router_eco.log 2>&1; test $$? -le 1
	set -o pipefail; $(CHECK) router_markers_eco $(COMPARE_MARKERS) \
	  $(METAL_REPORTS)/router_frozen.rpt $(METAL_REPORTS)/router_eco.rpt \
	  --log $(METAL_LOGS)/router_frozen.log --log $(METAL_LOGS)/router_eco.log | tee $(METAL_REPORTS)/router_markers.txt

# The comparison on the hand-written cases: same markers pass, an added
# marker fails (exit 1), an unparsed line or an unfinished log cannot run
# (exit 2).
router-check-selftest:
	$(COMPARE_MARKERS) $(MARKER_CASES)/start.rpt $(MARKER_CASES)/eco_same.rpt --log $(MARKER_CASES)/finished.log
	$(COMPARE_MARKERS) $(MARKER_CASES)/start.rpt $(MARKER_CASES)/eco_added.rpt --log $(MARKER_CASES)/finished.log; test $$? -eq 1
	$(COMPARE_MARKERS) $(MARKER_CASES)/start.rpt $(MARKER_CASES)/eco_bad.rpt; test $$? -eq 2
	$(COMPARE_MARKERS) $(MARKER_CASES)/start.rpt $(MARKER_CASES)/eco_same.rpt --log $(MARKER_CASES)/unfinished.log; test $$? -eq 2
	@echo "CHECK router_markers_selftest PASS"

# Only the signal layers' metal and vias may differ from release 1.1's GDS
SIGNAL_LAYERS = M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6

check-layers-eco:
	mkdir -p $(METAL_REPORTS)
	set -o pipefail; $(CHECK) layers_eco $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/compare_gds_layers.py \
	  $(FROZEN_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds --expect-differ $(SIGNAL_LAYERS) \
	  | tee $(METAL_REPORTS)/layers.txt

# The frozen design's own targets, measured again on the ECO database
check-limits-eco:
	$(FLOW) -k FINAL_DB=$(METAL_DB) FINAL_SPEF=$(METAL_SPEF) check-fanout-final check-slvt-final check-stage-balance-final

# The changed nets (green) and the used spares (yellow) over the die
.PHONY: eco-picture
eco-picture:
	DATABASE=$(METAL_DB) ECO_NETS=$(METAL_RESULTS)/5_metal_changed.txt PICTURE_DIR=$(METAL_REPORTS) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_settings -threads 4 -gui $(ECO_DIR)metal_eco_picture.tcl
	magick $(METAL_REPORTS)/eco_die.png -resize 800x400 -colors 256 PNG8:$(PROJECT_ROOT)/runs/eco_layout.png

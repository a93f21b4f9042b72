# ============================================================================
# views.mk: hand-off views of the final database
# ============================================================================

FLOW_DIR     := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash

# The folder of the final database (6_final.odb, .gds, .spef): the
# routed-database ECO stage's, which make final always fills.
VIEWS_SOURCE ?= $(PROJECT_ROOT)/build/flow/results/asap7/isiro_vse/eco
VIEWS_DIR    ?= $(PROJECT_ROOT)/build/views
VIEWS_LOGS    = $(VIEWS_DIR)/logs
VIEWS_WORK    = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4

COMMITTED_VIEWS = $(PROJECT_ROOT)/views

OPENROAD_VIEWS = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

export VIEWS_DATABASE = $(VIEWS_SOURCE)/6_final.odb
export VIEWS_SPEF     = $(VIEWS_SOURCE)/6_final.spef
VIEWS_GDS             = $(VIEWS_SOURCE)/6_final.gds

CORNERS = SS FF
MODES   = func shift

# Each corner has a Liberty view for late (max) and one for early (min)
# analysis, which the chip reads as a pair.
LIBERTY_FILES = $(foreach corner,$(CORNERS),isiro_vse_$(corner)_max.lib isiro_vse_$(corner)_min.lib)

VIEW_FILES = isiro_vse.gds isiro_vse.lef isiro_vse.v isiro_vse_pg.v $(LIBERTY_FILES) \
             $(foreach corner,$(CORNERS),isiro_vse_$(corner).spef) \
             $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),isiro_vse_$(mode)_$(corner).sdc))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

.PHONY: views views-inputs views-gds views-lef views-netlist views-spef views-liberty views-sdc
views: views-gds views-lef views-netlist views-spef views-liberty views-sdc
	@status=0; \
	for file in $(VIEW_FILES); do \
	  if [ ! -s $(VIEWS_DIR)/$$file ]; then echo "views: $(VIEWS_DIR)/$$file is missing or empty"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "views: $(words $(VIEW_FILES)) views written to $(VIEWS_DIR)"; fi; \
	exit $$status

views-inputs:
	@for file in $(VIEWS_DATABASE) $(VIEWS_SPEF) $(VIEWS_GDS); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty, run make final first"; exit 1; fi; \
	done
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS) $(VIEWS_WORK)

# One openroad session into its log, whose end is shown on a failure
define session
$(OPENROAD_VIEWS) $(FLOW_DIR)$(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(2).log; false; }
endef

# The SRAM macros have no layout in the kit and stay empty cells in the GDS.
views-gds: views-inputs
	rm -f $(VIEWS_DIR)/isiro_vse.gds
	cp $(VIEWS_GDS) $(VIEWS_DIR)/isiro_vse.gds

views-lef: views-inputs
	rm -f $(VIEWS_DIR)/isiro_vse.lef
	VIEWS_OUT=$(VIEWS_DIR)/isiro_vse.lef $(call session,views_lef.tcl,lef)

views-netlist: views-inputs
	rm -f $(VIEWS_DIR)/isiro_vse.v $(VIEWS_DIR)/isiro_vse_pg.v
	VIEWS_OUT=$(VIEWS_DIR)/isiro_vse.v VIEWS_OUT_SUPPLY=$(VIEWS_DIR)/isiro_vse_pg.v \
	  $(call session,views_netlist.tcl,netlist)

# ASAP7 has one set of extraction rules, so the maximum and minimum RC
# parasitics are the same extraction.
views-spef: views-inputs
	$(foreach corner,$(CORNERS),rm -f $(VIEWS_DIR)/isiro_vse_$(corner).spef;)
	$(foreach corner,$(CORNERS),cp $(VIEWS_SPEF) $(VIEWS_DIR)/isiro_vse_$(corner).spef;)

# For each corner: the input slews, the writer's model, and flat port
# timing with and without the sign-off derates, each in a session of its
# own. The derated checks and the earliest and latest clock-to-output are
# then written into the two views.
VIEWS_SDC = $(PROJECT_ROOT)/constraints/isiro_vse_views.sdc

views-liberty: $(foreach corner,$(CORNERS),views-liberty-$(corner))
views-liberty-%: views-inputs
	rm -f $(VIEWS_DIR)/isiro_vse_$*_max.lib $(VIEWS_DIR)/isiro_vse_$*_min.lib \
	  $(VIEWS_WORK)/slews_$*.sdc $(VIEWS_WORK)/written_$*.lib $(VIEWS_WORK)/ports_$*.tsv
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_OUT=$(VIEWS_WORK)/slews_$*.sdc \
	  $(call session,views_slews.tcl,slews_$*)
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_SLEWS=$(VIEWS_WORK)/slews_$*.sdc \
	  VIEWS_OUT=$(VIEWS_WORK)/written_$*.lib $(call session,views_liberty.tcl,liberty_$*)
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_SLEWS=$(VIEWS_WORK)/slews_$*.sdc \
	  VIEWS_OUT=$(VIEWS_WORK)/ports_$*.tsv $(call session,views_ports.tcl,ports_$*)
	python3 $(FLOW_DIR)views_corrections.py --corner $* --sdc $(VIEWS_SDC) \
	  --written $(VIEWS_WORK)/written_$*.lib --ports $(VIEWS_WORK)/ports_$*.tsv \
	  --max $(VIEWS_DIR)/isiro_vse_$*_max.lib --min $(VIEWS_DIR)/isiro_vse_$*_min.lib

# One session for each mode and corner, as sign-off reads them
views-sdc: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),views-sdc-$(mode)-$(corner)))
views-sdc-%: views-inputs
	rm -f $(VIEWS_DIR)/isiro_vse_$(subst -,_,$*).sdc
	VIEWS_MODE=$(word 1,$(subst -, ,$*)) VIEWS_CORNER=$(word 2,$(subst -, ,$*)) \
	  VIEWS_MODE_SDC=$(PROJECT_ROOT)/constraints/isiro_vse_$(word 1,$(subst -, ,$*)).sdc \
	  VIEWS_OUT=$(VIEWS_DIR)/isiro_vse_$(subst -,_,$*).sdc $(call session,views_sdc.tcl,sdc_$(subst -,_,$*))

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The LEF and Liberty views in views/ are committed, and sign-off holds them
# equal to the ones that make views has just built. Liberty files of an
# earlier set are removed first, so views/ holds exactly the current set.
.PHONY: views-update
views-update: views
	mkdir -p $(COMMITTED_VIEWS)
	rm -f $(COMMITTED_VIEWS)/*.lib
	cp $(VIEWS_DIR)/isiro_vse.lef $(addprefix $(VIEWS_DIR)/,$(LIBERTY_FILES)) $(COMMITTED_VIEWS)/

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------

# Port timing by the LEF and Liberty views in a wrapper top, against flat
# timing of the final database with its parasitics, at each corner. It fails
# when a port is timed one way only, or when the views are optimistic at a
# port by more than the lumped pin load explains.
READBACK_DIR = $(VIEWS_DIR)/readback

.PHONY: views-readback
views-readback: $(foreach corner,$(CORNERS),views-readback-$(corner))
	set -o pipefail; python3 $(FLOW_DIR)views_readback.py $(READBACK_DIR)/*.tsv | tee $(READBACK_DIR)/readback.txt

views-readback-%:
	@for file in $(VIEWS_DIR)/isiro_vse.lef $(VIEWS_DIR)/isiro_vse_$*_max.lib $(VIEWS_DIR)/isiro_vse_$*_min.lib; do \
	  if [ ! -s $$file ]; then echo "views-readback: $$file is missing or empty, run make views first"; exit 1; fi; \
	done
	mkdir -p $(READBACK_DIR) $(VIEWS_LOGS)
	rm -f $(READBACK_DIR)/flat_$*.tsv $(READBACK_DIR)/macro_$*.tsv
	READBACK_ROLE=flat VIEWS_CORNER=$* READBACK_OUT=$(READBACK_DIR)/flat_$*.tsv \
	  $(call session,views_readback.tcl,readback_flat_$*)
	READBACK_ROLE=macro VIEWS_CORNER=$* READBACK_OUT=$(READBACK_DIR)/macro_$*.tsv \
	  READBACK_WORK=$(READBACK_DIR) READBACK_LEF=$(VIEWS_DIR)/isiro_vse.lef \
	  READBACK_LIBERTY_MAX=$(VIEWS_DIR)/isiro_vse_$*_max.lib READBACK_LIBERTY_MIN=$(VIEWS_DIR)/isiro_vse_$*_min.lib \
	  $(call session,views_readback.tcl,readback_macro_$*)

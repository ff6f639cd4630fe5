# ----------------------------------------------------------------------------
# Makefile : Sukkur-PRE build, from RTL to the placed layout
# ----------------------------------------------------------------------------
SHELL := /bin/bash

include $(sort $(wildcard mk/*.mk))

FLOW_DIR     := build/flow
FLOW_LOGS    := $(FLOW_DIR)/logs
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_STAMPS  := $(FLOW_DIR)/stamps
OPENROAD     := openroad -threads 8 -exit -no_init
STAMP        := scripts/content_stamp.sh

FLOW_COMMON  := flow/common.tcl flow/sukkur_pre.tcl $(SETUP_OUTPUTS)
FLOW_SDC     := $(sort $(wildcard constraints/*.sdc))

.PHONY: floorplan pdn place place-congestion ci-flow ci-floorplan check-floorplan check-floorplan-selftest flow-stamps

floorplan: $(FLOW_DIR)/2_pdn.odb

place: $(FLOW_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------
# Each stage reruns only when the content of its inputs changed, so a touched
# but unchanged script or database rebuilds nothing after it.
$(FLOW_STAMPS)/floorplan.sha: flow-stamps $(SYNTH_NETLIST) $(SETUP_DIR)/done
	@$(STAMP) $@ $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)

$(FLOW_STAMPS)/pdn.sha: flow-stamps $(FLOW_DIR)/2_floorplan.odb
	@$(STAMP) $@ $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)

$(FLOW_STAMPS)/global_place.sha: flow-stamps $(FLOW_DIR)/2_pdn.odb
	@$(STAMP) $@ $(FLOW_DIR)/2_pdn.odb flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_STAMPS)/place.sha: flow-stamps $(FLOW_DIR)/3_place_gp.odb
	@$(STAMP) $@ $(FLOW_DIR)/3_place_gp.odb flow/place.tcl flow/picture.py $(FLOW_COMMON) $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# A stage writes its log, its reports and its database, and fails with the
# tail of its log.
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1)"
	@/usr/bin/time -f "$(1): %e s elapsed, %M KB peak" -o $(FLOW_LOGS)/$(1).time \
	    $(OPENROAD) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || \
	    { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
	@cat $(FLOW_LOGS)/$(1).time
endef

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(call run_stage,pdn)

$(FLOW_DIR)/3_place_gp.odb: $(FLOW_STAMPS)/global_place.sha
	$(call run_stage,global_place)

$(FLOW_DIR)/3_place.odb: $(FLOW_STAMPS)/place.sha
	$(call run_stage,place)
	@klayout -zz -rd def_file=$(FLOW_DIR)/3_place.def -rd png_file=$(FLOW_REPORTS)/place_layout.png \
	    -r flow/picture.py > $(FLOW_LOGS)/picture.log 2>&1 || { tail -5 $(FLOW_LOGS)/picture.log; exit 1; }
	@echo "flow: picture in $(FLOW_REPORTS)/place_layout.png"

# Global-route congestion of the placement, outside CI: about half an hour
place-congestion: $(FLOW_DIR)/3_place.odb
	$(call run_stage,congestion)

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------
# CI builds the design through global placement and scan stitching only.
# The constraints, the macros, the placement and the grid are held to the
# rules in scripts/check_flow.tcl, which leaves a legalised copy of the
# placement for the floorplan and scan check.
CI_ODB       := $(FLOW_DIR)/3_place_gp.odb
CI_LEGAL_ODB := $(FLOW_DIR)/3_place_ci.odb

ci-flow: $(CI_ODB)
	@scripts/check_flow.sh $(CI_ODB) $(FLOW_LOGS)/check_flow.log $(CI_LEGAL_ODB)

ci-floorplan: ci-flow
	@CHECK_ODB=$(CI_LEGAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/ci_floorplan.log 2>&1; \
	    status=$$?; grep '^check_floorplan' $(FLOW_LOGS)/ci_floorplan.log; exit $$status

check-floorplan: $(FLOW_DIR)/3_place.odb
	@$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep '^check_floorplan' $(FLOW_LOGS)/check_floorplan.log; exit $$status

check-floorplan-selftest: $(FLOW_DIR)/3_place.odb
	@tests/cases/floorplan/selftest.sh $(FLOW_DIR) build/flow_selftest

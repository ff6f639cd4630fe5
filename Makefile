# ----------------------------------------------------------------------------
# Makefile : Sukkur-PRE build, from RTL to the placed layout
# ----------------------------------------------------------------------------
SHELL := /bin/bash

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
# The flow library's stages read the block's own scripts and settings from
# FLOW_BLOCK. The period is that of clk_cu.
FLOW_BLOCK   := flow/sukkur_pre
SYNTH_PERIOD := 937.5

# Block files that the repair at global route and the ECO source. The
# block has no step of its own at global route (grt_before_hold.tcl): with
# the port window there, run 24's detailed route did not converge.
GRT_REPAIR_INPUTS :=
ECO_INPUTS        := $(FLOW_BLOCK)/port_window.tcl

include flow/lib/flow.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: ci-flow ci-floorplan check-floorplan check-floorplan-selftest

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

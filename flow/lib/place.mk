# ----------------------------------------------------------------------------
# place.mk : floorplan, power grid and placement stages
# ----------------------------------------------------------------------------
FLOW_DIR     := build/flow
FLOW_LOGS    := $(FLOW_DIR)/logs
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_STAMPS  := $(FLOW_DIR)/stamps
OPENROAD     := openroad -threads 8 -exit -no_init

FLOW_COMMON  := flow/lib/common.tcl flow/lib/block.tcl $(FLOW_BLOCK)/settings.tcl $(SETUP_OUTPUTS)
FLOW_SDC     := $(sort $(wildcard constraints/*.sdc))

.PHONY: floorplan pdn place place-congestion flow-stamps

floorplan: $(FLOW_DIR)/2_pdn.odb

place: $(FLOW_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------
# Each stage reruns only when the content of its inputs changed, so a touched
# but unchanged script or database rebuilds nothing after it.
$(FLOW_STAMPS)/floorplan.sha: flow-stamps $(SYNTH_NETLIST) $(SETUP_DIR)/done
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FLOW_BLOCK)/floorplan.tcl flow/lib/scan.tcl $(FLOW_COMMON)

$(FLOW_STAMPS)/pdn.sha: flow-stamps $(FLOW_DIR)/2_floorplan.odb
	@$(STAMP) $@ $(FLOW_DIR)/2_floorplan.odb $(FLOW_BLOCK)/pdn.tcl $(FLOW_COMMON)

$(FLOW_STAMPS)/global_place.sha: flow-stamps $(FLOW_DIR)/2_pdn.odb
	@$(STAMP) $@ $(FLOW_DIR)/2_pdn.odb flow/lib/global_place.tcl flow/lib/scan.tcl $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_STAMPS)/place.sha: flow-stamps $(FLOW_DIR)/3_place_gp.odb
	@$(STAMP) $@ $(FLOW_DIR)/3_place_gp.odb flow/lib/place.tcl flow/lib/picture.py $(FLOW_COMMON) $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# A stage writes its log, its reports and its database, and fails with the
# tail of its log. $(1) is the stage, $(2) its script.
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1)"
	@/usr/bin/time -f "$(1): %e s elapsed, %M KB peak" -o $(FLOW_LOGS)/$(1).time \
	    $(OPENROAD) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || \
	    { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
	@cat $(FLOW_LOGS)/$(1).time
endef

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(FLOW_BLOCK)/floorplan.tcl)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(call run_stage,pdn,$(FLOW_BLOCK)/pdn.tcl)

$(FLOW_DIR)/3_place_gp.odb: $(FLOW_STAMPS)/global_place.sha
	$(call run_stage,global_place,flow/lib/global_place.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_STAMPS)/place.sha
	$(call run_stage,place,flow/lib/place.tcl)
	@klayout -zz -rd def_file=$(FLOW_DIR)/3_place.def -rd png_file=$(FLOW_REPORTS)/place_layout.png \
	    -r flow/lib/picture.py > $(FLOW_LOGS)/picture.log 2>&1 || { tail -5 $(FLOW_LOGS)/picture.log; exit 1; }
	@echo "flow: picture in $(FLOW_REPORTS)/place_layout.png"

# Global-route congestion of the placement, outside CI: about half an hour
place-congestion: $(FLOW_DIR)/3_place.odb
	$(call run_stage,congestion,flow/lib/congestion.tcl)

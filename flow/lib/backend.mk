# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, ECO, fill, GDS and hand-off views
# ----------------------------------------------------------------------------
# Included ahead of the Makefile's own settings, so every name used in a
# target or prerequisite is set here.
BACKEND_DIR      ?= build/flow
BACKEND_LOGS     := $(BACKEND_DIR)/logs
BACKEND_STAMPS   := $(BACKEND_DIR)/stamps
BACKEND_OPENROAD ?= openroad -threads 8 -exit -no_init
VIEW_DIR         ?= build/views

# Expanded when a recipe runs, once the other fragments have set them.
# GRT_REPAIR_INPUTS and ECO_INPUTS name the block's files that the repair
# at global route (its hook grt_before_hold.tcl) and the ECO source
# besides the library's and the block's stage scripts.
BACKEND_COMMON    = flow/lib/common.tcl flow/lib/block.tcl $(FLOW_BLOCK)/settings.tcl $(SETUP_OUTPUTS) $(sort $(wildcard constraints/*.sdc))

.PHONY: cts route eco finish gds views backend-stamps

cts:    $(BACKEND_DIR)/4_cts.odb
route:  $(BACKEND_DIR)/5_route.odb
eco:    $(BACKEND_DIR)/5_3_eco.odb
finish: $(BACKEND_DIR)/6_final.odb
gds:    $(BACKEND_DIR)/6_final.gds
views:  $(VIEW_DIR)/done

backend-stamps: ;

# A stage writes its log and reports, and fails with the tail of its log.
# $(1) is the log name, $(2) the environment, $(3) the script.
define backend_stage
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_DIR)/reports
	@echo "flow: $(1)"
	@/usr/bin/time -f "$(1): %e s elapsed, %M KB peak" -o $(BACKEND_LOGS)/$(1).time \
	    env $(2) $(BACKEND_OPENROAD) $(3) > $(BACKEND_LOGS)/$(1).log 2>&1 || \
	    { tail -20 $(BACKEND_LOGS)/$(1).log; exit 1; }
	@cat $(BACKEND_LOGS)/$(1).time
endef

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------
# A stage reruns only when the content of its inputs changed, so the flow
# restarts from the first stage whose inputs differ.
$(BACKEND_STAMPS)/cts.sha: backend-stamps $(BACKEND_DIR)/3_place.odb
	@$(STAMP) $@ $(BACKEND_DIR)/3_place.odb $(FLOW_BLOCK)/cts.tcl flow/lib/scan.tcl $(BACKEND_COMMON)

$(BACKEND_STAMPS)/global_route.sha: backend-stamps $(BACKEND_DIR)/4_cts.odb
	@$(STAMP) $@ $(BACKEND_DIR)/4_cts.odb flow/lib/route.tcl $(BACKEND_COMMON)

$(BACKEND_STAMPS)/grt_repair.sha: backend-stamps $(BACKEND_DIR)/5_1_grt_route.odb
	@$(STAMP) $@ $(BACKEND_DIR)/5_1_grt_route.odb flow/lib/route.tcl $(BACKEND_COMMON) $(GRT_REPAIR_INPUTS)

$(BACKEND_STAMPS)/detailed_route.sha: backend-stamps $(BACKEND_DIR)/5_1_grt.odb
	@$(STAMP) $@ $(BACKEND_DIR)/5_1_grt.odb flow/lib/route.tcl $(BACKEND_COMMON) --value DRT_ITERATIONS=$(DRT_ITERATIONS)

$(BACKEND_STAMPS)/eco.sha: backend-stamps $(BACKEND_DIR)/5_route.odb
	@$(STAMP) $@ $(BACKEND_DIR)/5_route.odb $(FLOW_BLOCK)/eco.tcl $(FLOW_BLOCK)/eco_apply.tcl $(FLOW_BLOCK)/eco_route.tcl $(FLOW_BLOCK)/eco_route_step.tcl $(FLOW_BLOCK)/eco_pins.tcl $(FLOW_BLOCK)/eco_extract.tcl $(BACKEND_COMMON) $(ECO_INPUTS) --value DRT_ITERATIONS=$(DRT_ITERATIONS)

$(BACKEND_STAMPS)/finish.sha: backend-stamps $(BACKEND_DIR)/5_3_eco.odb
	@$(STAMP) $@ $(BACKEND_DIR)/5_3_eco.odb flow/lib/finish.tcl $(FLOW_BLOCK)/bumps.tcl $(BACKEND_COMMON)

$(BACKEND_STAMPS)/gds.sha: backend-stamps $(BACKEND_DIR)/6_final.odb
	@$(STAMP) $@ $(BACKEND_DIR)/6_final.def flow/lib/gds.py $(SETUP_OUTPUTS)

$(BACKEND_STAMPS)/views.sha: backend-stamps $(BACKEND_DIR)/6_final.odb
	@$(STAMP) $@ $(BACKEND_DIR)/6_final.odb flow/lib/views.tcl $(BACKEND_COMMON)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BACKEND_DIR)/4_cts.odb: $(BACKEND_STAMPS)/cts.sha
	$(call backend_stage,cts,,$(FLOW_BLOCK)/cts.tcl)

$(BACKEND_DIR)/5_1_grt_route.odb: $(BACKEND_STAMPS)/global_route.sha
	$(call backend_stage,global_route,ROUTE_STEP=global,flow/lib/route.tcl)

$(BACKEND_DIR)/5_1_grt.odb: $(BACKEND_STAMPS)/grt_repair.sha
	$(call backend_stage,grt_repair,ROUTE_STEP=repair,flow/lib/route.tcl)

# The detailed router's last pass, counted from 0, in the route and in the
# ECO's route, below the router's own limit that the block's settings give.
# On run 22's route one spacing violation stood from the 39th pass to the
# 52nd, the stubborn-tile passes among them took 10 minutes each, and the
# 53rd had not ended after two hours. The route now stops after the 40th
# pass, and the ECO routes the nets of the violations left once more.
DRT_ITERATIONS ?= 40

$(BACKEND_DIR)/5_route.odb: $(BACKEND_STAMPS)/detailed_route.sha
	$(call backend_stage,detailed_route,ROUTE_STEP=detailed DRT_ITERATIONS=$(DRT_ITERATIONS),flow/lib/route.tcl)

# The repair, then the detailed route of the nets that it changed, each in
# a session of its own.
$(BACKEND_DIR)/5_3_eco.odb: $(BACKEND_STAMPS)/eco.sha
	$(call backend_stage,eco,,$(FLOW_BLOCK)/eco.tcl)
	$(call backend_stage,eco_route,DRT_ITERATIONS=$(DRT_ITERATIONS),$(FLOW_BLOCK)/eco_route.tcl)

# The bump feed points are read off the final grid for the sign-off
# configuration.
$(BACKEND_DIR)/6_final.odb: $(BACKEND_STAMPS)/finish.sha
	$(call backend_stage,finish,,flow/lib/finish.tcl)
	$(call backend_stage,bumps,,$(FLOW_BLOCK)/bumps.tcl)

$(BACKEND_DIR)/6_final.gds: $(BACKEND_STAMPS)/gds.sha
	@mkdir -p $(BACKEND_LOGS)
	@echo "flow: gds"
	@$(PYTHON_EXE) flow/lib/gds.py --def $(BACKEND_DIR)/6_final.def --top $(SYNTH_TOP) \
	    --kit build/setup/kit.tcl --out $@ > $(BACKEND_LOGS)/gds.log 2>&1 || \
	    { tail -20 $(BACKEND_LOGS)/gds.log; exit 1; }
	@tail -1 $(BACKEND_LOGS)/gds.log

# One session a corner for the timing models, then the abstract and the
# constraints of each mode.
$(VIEW_DIR)/done: $(BACKEND_STAMPS)/views.sha
	@rm -f $@
	$(call backend_stage,views_slow,VIEW_STEP=slow,flow/lib/views.tcl)
	$(call backend_stage,views_typical,VIEW_STEP=typical,flow/lib/views.tcl)
	$(call backend_stage,views_fast,VIEW_STEP=fast,flow/lib/views.tcl)
	$(call backend_stage,views_abstract,VIEW_STEP=abstract,flow/lib/views.tcl)
	$(call backend_stage,views_func,VIEW_STEP=func,flow/lib/views.tcl)
	$(call backend_stage,views_shift,VIEW_STEP=shift,flow/lib/views.tcl)
	@touch $@

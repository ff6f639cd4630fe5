# ----------------------------------------------------------------------------
# checks.mk : the project's own checks beside sign-off, and their self-test
# ----------------------------------------------------------------------------
PYTHON          ?= python3
FLOW_OUT        ?= build/flow
CHECKS_OUT      ?= build/checks
CHECKS_CONFIG   ?= signoff/sukkur_pre.toml
CHECKS_BIN      := scripts/checks
CHECKS_CASES    := tests/cases/checks

FINAL_ODB       ?= $(FLOW_OUT)/6_final.odb
FLOORPLAN_ODB   ?= $(FLOW_OUT)/2_floorplan.odb
GRT_ODB         ?= $(FLOW_OUT)/5_1_grt.odb
SCAN_ODB        ?= $(FINAL_ODB)
SYNTH_NETLIST   ?= $(FLOW_OUT)/1_synth.v
SCAN_CHAINS     ?= $(FLOW_OUT)/reports/scan_chains_cts.txt
OUTLINE_REPORT  ?= $(FLOW_OUT)/reports/outline.rpt
GRT_REPORT      ?= $(FLOW_OUT)/reports/grt_timing.rpt
SIGNOFF_RUN     ?= sukkur_pre
SIGNOFF_REPORT  ?= build/signoff/$(SIGNOFF_RUN)/report.json
SETUP_RC        ?= build/setup/rc.tcl
SETUP_RC_TABLE  ?= flow/lib/setup_rc.tcl
MACRO_MODELS    ?= $(sort $(wildcard models/*.sv))
RCX_RULES       ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

SESSION         := $(PYTHON) $(CHECKS_BIN)/sessions.py
FINAL_SPEF      := $(CHECKS_OUT)/extract/$(notdir $(basename $(FINAL_ODB))).spef
SCAN_NETLIST    := $(CHECKS_OUT)/scan_shift/$(notdir $(basename $(SCAN_ODB))).v
RC_ESTIMATE     := $(CHECKS_OUT)/rc/estimate_$(notdir $(basename $(GRT_ODB))).spef
RC_LENGTHS      := $(CHECKS_OUT)/rc/lengths_$(notdir $(basename $(FINAL_ODB))).tsv

CHECK_TARGETS   := check-scan-shift check-reset-x check-clock-slew check-utilization-slvt \
                   check-rc-correlation check-grt-vs-signoff

.PHONY: checks checks-selftest rc-correction $(CHECK_TARGETS)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs, and the target fails if one did.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS $(words $(CHECK_TARGETS)) checks"

# ----------------------------------------------------------------------------
# Shared run-time files
# ----------------------------------------------------------------------------
# A missing database is left to the session, which reports it as a failure.
$(FINAL_SPEF): $(wildcard $(FINAL_ODB))
	@mkdir -p $(@D)
	@$(SESSION) extract extract.tcl $(@D)/extract.log CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$@.tmp \
	    CHECK_RULES=$(RCX_RULES)
	@mv $@.tmp $@

$(SCAN_NETLIST): $(wildcard $(SCAN_ODB))
	@mkdir -p $(@D)
	@$(SESSION) scan_shift write_netlist.tcl $(@D)/write_netlist.log CHECK_ODB=$(SCAN_ODB) \
	    CHECK_VERILOG=$@.tmp
	@mv $@.tmp $@

$(RC_ESTIMATE): $(wildcard $(GRT_ODB) $(SETUP_RC))
	@mkdir -p $(@D)
	@$(SESSION) rc_correlation rc_estimate.tcl $(@D)/estimate.log CHECK_CORNER=TT CHECK_ODB=$(GRT_ODB) \
	    CHECK_RC=$(SETUP_RC) CHECK_SPEF=$@.tmp
	@mv $@.tmp $@

$(RC_LENGTHS): $(wildcard $(FINAL_ODB))
	@mkdir -p $(@D)
	@$(SESSION) rc_correlation rc_lengths.tcl $(@D)/lengths.log CHECK_ODB=$(FINAL_ODB) \
	    CHECK_LENGTHS=$@.tmp
	@mv $@.tmp $@

RC_INPUTS := $(FINAL_SPEF) $(RC_ESTIMATE) $(RC_LENGTHS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-scan-shift: $(SCAN_NETLIST)
	@$(PYTHON) $(CHECKS_BIN)/scan_shift.py --netlist $< --chains $(SCAN_CHAINS) \
	    --models $(MACRO_MODELS) --work $(CHECKS_OUT)/scan_shift

check-reset-x:
	@$(PYTHON) $(CHECKS_BIN)/reset_x.py --netlist $(SYNTH_NETLIST) --models $(MACRO_MODELS) \
	    --work $(CHECKS_OUT)/reset_x --reset-ns 32 --cycles 200 \
	    --clock clk_cu=0.9375 --clock clk_fe=1.25 --reset rst_cu_n=0 --reset rst_fe_n=0 \
	    --input "iss_cmpl_idle=1'b1" --input "lsu_idle=1'b1" --input "pkt_evt_ready=1'b1" --also scan_out

check-clock-slew: $(FINAL_SPEF)
	@$(PYTHON) $(CHECKS_BIN)/clock_slew.py --odb $(FINAL_ODB) --spef $(FINAL_SPEF) \
	    --config $(CHECKS_CONFIG) --work $(CHECKS_OUT)/clock_slew

check-utilization-slvt:
	@$(PYTHON) $(CHECKS_BIN)/utilization_slvt.py --start $(FLOORPLAN_ODB) --final $(FINAL_ODB) \
	    --outline $(OUTLINE_REPORT) --utilization 47 --slvt 25 --work $(CHECKS_OUT)/utilization_slvt

check-rc-correlation: $(RC_INPUTS)
	@$(PYTHON) $(CHECKS_BIN)/rc_correlation.py --extracted $(FINAL_SPEF) \
	    --estimated $(RC_ESTIMATE) --lengths $(RC_LENGTHS) \
	    --table $(CHECKS_OUT)/rc/nets.tsv

# Proposed capacitance for the set-up, in the layout of its RC table
rc-correction: $(RC_INPUTS)
	-@$(PYTHON) $(CHECKS_BIN)/rc_correlation.py --extracted $(FINAL_SPEF) \
	    --estimated $(RC_ESTIMATE) --lengths $(RC_LENGTHS) \
	    --rc $(SETUP_RC_TABLE) --correct $(CHECKS_OUT)/rc_correction.tcl --source rcx_$(notdir $(basename $(FINAL_ODB)))
	@test -f $(CHECKS_OUT)/rc_correction.tcl

check-grt-vs-signoff:
	@$(PYTHON) $(CHECKS_BIN)/grt_vs_signoff.py --report $(GRT_REPORT) --signoff $(SIGNOFF_REPORT)

# ----------------------------------------------------------------------------
# Self-test on the cases in tests/cases/checks
# ----------------------------------------------------------------------------
SELFTEST_OUT := $(CHECKS_OUT)/selftest
EXPECT       := $(CHECKS_BIN)/expect.sh

checks-selftest:
	@$(PYTHON) $(CHECKS_CASES)/rc_case.py $(SELFTEST_OUT)/rc_case
	@failed=0; \
	run() { $(EXPECT) "$$@" || failed=$$((failed + 1)); }; \
	run scan_shift-length fail "5 in the list" $(SELFTEST_OUT)/scan_length.log \
	    $(PYTHON) $(CHECKS_BIN)/scan_shift.py --netlist $(CHECKS_CASES)/scan_case.v --top scan_case \
	    --chains $(CHECKS_CASES)/scan_case_chains_bad_length.txt --work $(SELFTEST_OUT)/scan_length; \
	run scan_shift-closed-gate fail "bits wrong at scan_out" $(SELFTEST_OUT)/scan_gate.log \
	    $(PYTHON) $(CHECKS_BIN)/scan_shift.py --netlist $(CHECKS_CASES)/scan_case_closed_gate.v \
	    --top scan_case_closed_gate --chains $(CHECKS_CASES)/scan_case_chains.txt --work $(SELFTEST_OUT)/scan_gate; \
	run scan_shift-good pass "2 chains, 7 flops" $(SELFTEST_OUT)/scan_good.log \
	    $(PYTHON) $(CHECKS_BIN)/scan_shift.py --netlist $(CHECKS_CASES)/scan_case.v --top scan_case \
	    --chains $(CHECKS_CASES)/scan_case_chains.txt --work $(SELFTEST_OUT)/scan_good; \
	for case in reset_case_gate_closed:fail:busy reset_case:pass:"4 control outputs"; do \
	    name=$${case%%:*}; rest=$${case#*:}; \
	    run reset_x-$$name $${rest%%:*} "$${rest#*:}" $(SELFTEST_OUT)/$$name.log \
	        $(PYTHON) $(CHECKS_BIN)/reset_x.py --netlist $(CHECKS_CASES)/$$name.v --top $$name \
	        --work $(SELFTEST_OUT)/$$name --clock clk_cu=0.9375 --clock clk_fe=1.25 \
	        --reset rst_cu_n=0 --reset rst_fe_n=0 --also scan_out; \
	done; \
	for case in tight:fail:"over the limit" none:fail:"sets no set_max_transition" loose:pass:"within the limit"; do \
	    name=$${case%%:*}; rest=$${case#*:}; \
	    run clock_slew-$$name $${rest%%:*} "$${rest#*:}" $(SELFTEST_OUT)/clock_$$name.log \
	        $(PYTHON) $(CHECKS_BIN)/clock_slew.py --odb $(CHECKS_CASES)/clock_case.def \
	        --spef $(CHECKS_CASES)/clock_case.spef --config $(CHECKS_CASES)/clock_case_$$name.toml \
	        --work $(SELFTEST_OUT)/clock_$$name; \
	done; \
	for case in area_case_slvt:fail:"SLVT is" area_case_dense:fail:"is not 47%" area_case:pass:"SLVT 20.00%"; do \
	    name=$${case%%:*}; rest=$${case#*:}; \
	    run utilization_slvt-$$name $${rest%%:*} "$${rest#*:}" $(SELFTEST_OUT)/$$name.log \
	        $(PYTHON) $(CHECKS_BIN)/utilization_slvt.py --start $(CHECKS_CASES)/$$name.def \
	        --final $(CHECKS_CASES)/$$name.def --outline $(CHECKS_CASES)/area_case_outline.rpt \
	        --work $(SELFTEST_OUT)/$$name; \
	done; \
	for case in bad:lengths:fail:"M3 has 80.0%" good:lengths_sparse:fail:"too few to judge" good:lengths:pass:"M7 100% of 40"; do \
	    estimate=$${case%%:*}; rest=$${case#*:}; lengths=$${rest%%:*}; rest=$${rest#*:}; \
	    run rc_correlation-$$estimate-$$lengths $${rest%%:*} "$${rest#*:}" $(SELFTEST_OUT)/rc_$${estimate}_$${lengths}.log \
	        $(PYTHON) $(CHECKS_BIN)/rc_correlation.py --extracted $(SELFTEST_OUT)/rc_case/extracted.spef \
	        --estimated $(SELFTEST_OUT)/rc_case/estimated_$$estimate.spef --lengths $(SELFTEST_OUT)/rc_case/$$lengths.tsv; \
	done; \
	for case in rc_table:pass:"proposed table written" rc_table_low_m3:fail:"no table written"; do \
	    name=$${case%%:*}; rest=$${case#*:}; \
	    run rc_correction-$$name $${rest%%:*} "$${rest#*:}" $(SELFTEST_OUT)/$$name.log \
	        $(PYTHON) $(CHECKS_BIN)/rc_correlation.py --extracted $(SELFTEST_OUT)/rc_case/extracted.spef \
	        --estimated $(SELFTEST_OUT)/rc_case/estimated_good.spef --lengths $(SELFTEST_OUT)/rc_case/lengths.tsv \
	        --rc $(CHECKS_CASES)/$$name.tcl --correct $(SELFTEST_OUT)/$$name.correct.tcl; \
	done; \
	for case in grt_case:grt_case_gap:fail:"gap -40.0 ps" grt_case_garbled:grt_case_close:fail:"cannot read" \
	            grt_case:grt_case_close:pass:"gap -7.0 ps" grt_case_flow:grt_case_close:pass:"gap -7.0 ps" \
	            grt_case_flow:grt_case_gap:fail:"gap -40.0 ps"; do \
	    report=$${case%%:*}; rest=$${case#*:}; signoff=$${rest%%:*}; rest=$${rest#*:}; \
	    run grt_vs_signoff-$$report-$$signoff $${rest%%:*} "$${rest#*:}" $(SELFTEST_OUT)/$${report}_$${signoff}.log \
	        $(PYTHON) $(CHECKS_BIN)/grt_vs_signoff.py --report $(CHECKS_CASES)/$$report.rpt \
	        --signoff $(CHECKS_CASES)/$$signoff.json; \
	done; \
	if [ $$failed -ne 0 ]; then echo "checks-selftest: FAIL $$failed cases wrong"; exit 1; fi; \
	echo "checks-selftest: PASS every case as expected"

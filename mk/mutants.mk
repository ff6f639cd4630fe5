# ----------------------------------------------------------------------------
# mutants.mk : formal proofs for sign-off mutants no test can show
# ----------------------------------------------------------------------------
MUTANTS_OUT    ?= build/mutants
MUTANTS_CASES  := tests/cases/mutants
MUTANTS_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MUTANTS_MODELS := $(sort $(wildcard models/*.sv))
BASE_LATCH     := $(MUTANTS_OUT)/base_latch
STAGE_READS    := $(MUTANTS_OUT)/stage_reads

.PHONY: mutant-proofs mutant-base-latch mutant-stage-reads

mutant-proofs: mutant-base-latch mutant-stage-reads

# ----------------------------------------------------------------------------
# Refused PREEMPT latching the base
# ----------------------------------------------------------------------------
# The observable variant must fail and the proof must pass. Any other status
# (undecided, time-out, error) fails the target.
mutant-base-latch: $(MUTANTS_RTL) $(MUTANTS_MODELS) $(MUTANTS_CASES)/base_latch.sby \
                   $(MUTANTS_CASES)/base_latch_miter.sv $(MUTANTS_CASES)/mutate.py
	@rm -rf $(BASE_LATCH)
	@mkdir -p $(BASE_LATCH)/src/preempt_base $(BASE_LATCH)/src/cut_delay_reset
	@cp $(MUTANTS_RTL) $(MUTANTS_CASES)/base_latch_miter.sv $(BASE_LATCH)/src/
	@cp $(MUTANTS_CASES)/base_latch.sby $(BASE_LATCH)/
	@for model in $(MUTANTS_MODELS); do \
	    awk '/^module/ { print "(* blackbox *)" } { print } /^\);/ { print "endmodule"; exit }' $$model; \
	done > $(BASE_LATCH)/src/stubs.sv
	@python3 $(MUTANTS_CASES)/mutate.py preempt_base rtl/pre_packet.sv \
	    $(BASE_LATCH)/src/preempt_base/pre_packet_mutant.sv
	@python3 $(MUTANTS_CASES)/mutate.py cut_delay_reset rtl/pre_packet.sv \
	    $(BASE_LATCH)/src/cut_delay_reset/pre_packet_mutant.sv
	@cd $(BASE_LATCH)/src && yosys -q -l ../fanout.log -p "read_slang --top sukkur_pre --ignore-timing \
	    stubs.sv $(notdir $(MUTANTS_RTL)); proc; flatten; opt_clean; \
	    select -assert-count 1 w:u_packet.base %co* o:* %i; \
	    select -assert-count 1 w:u_packet.base %co* o:mem_req_addr %i; \
	    select -assert-count 3 w:u_packet.base %co* t:\$$dff %i; \
	    select -assert-count 1 w:u_packet.base %co* w:u_streamer.s4_addr %i; \
	    select -assert-none w:u_packet.base %co* t:fakeram* %i" || \
	    { echo "mutant-base-latch: FAIL the base reaches more than the streamer address registers and mem_req_addr"; exit 1; }
	@cd $(BASE_LATCH) && failed=0; \
	    nice sby -f -d observable base_latch.sby observable > observable.log 2>&1; \
	    status=$$(cut -d' ' -f1 observable/status 2>/dev/null); \
	    if [ "$$status" = FAIL ]; then echo "mutant-base-latch: observable variant fails the check, as it must"; \
	    else echo "mutant-base-latch: FAIL observable variant ended $${status:-without a status}, expected FAIL"; failed=1; fi; \
	    nice sby -f -d proof base_latch.sby proof > proof.log 2>&1; \
	    status=$$(cut -d' ' -f1 proof/status 2>/dev/null); \
	    grep -E 'summary: Elapsed' proof.log | sed 's/^.*summary: /mutant-base-latch: proof /'; \
	    if [ "$$status" = PASS ]; then echo "mutant-base-latch: proof passed"; \
	    else echo "mutant-base-latch: FAIL proof ended $${status:-without a status}"; failed=1; fi; \
	    test $$failed -eq 0
	@echo "mutant-base-latch: PASS mutant equal at the ports, observable variant caught"

# ----------------------------------------------------------------------------
# High staging pair write enables stuck at 1
# ----------------------------------------------------------------------------
# The setup checks that the high pair's read data reaches no port and only
# the four registers whose loads the proof follows, and hold_high only
# rf_wr_data. Both variants must fail and the proof must pass. Any other
# status fails the target.
STAGE_BANKS := c:u_streamer.g_stage[1].u_bank*.u_macro %co:+[rd_out]
STAGE_COMB  := %co*:-\$$dff,\$$dlatch

mutant-stage-reads: $(MUTANTS_RTL) $(MUTANTS_MODELS) $(MUTANTS_CASES)/stage_reads.sby \
                    $(MUTANTS_CASES)/stage_reads_check.sv $(MUTANTS_CASES)/mutate.py
	@rm -rf $(STAGE_READS)
	@mkdir -p $(STAGE_READS)/src/high_reread $(STAGE_READS)/src/high_read_early
	@cp $(MUTANTS_RTL) $(MUTANTS_CASES)/stage_reads_check.sv $(STAGE_READS)/src/
	@cp $(MUTANTS_CASES)/stage_reads.sby $(STAGE_READS)/
	@for model in $(MUTANTS_MODELS); do \
	    awk '/^module/ { print "(* blackbox *)" } { print } /^\);/ { print "endmodule"; exit }' $$model; \
	done > $(STAGE_READS)/src/stubs.sv
	@for mutation in high_reread high_read_early; do \
	    python3 $(MUTANTS_CASES)/mutate.py --keep-name $$mutation rtl/pre_streamer.sv \
	        $(STAGE_READS)/src/$$mutation/pre_streamer.sv || exit 1; \
	done
	@cd $(STAGE_READS)/src && yosys -q -l ../fanout.log -p "read_slang --top sukkur_pre --ignore-timing \
	    stubs.sv $(notdir $(MUTANTS_RTL)); proc; flatten; opt_clean; \
	    select -assert-count 2 c:u_streamer.g_stage[1].u_bank*.u_macro; \
	    select -assert-none $(STAGE_BANKS) $(STAGE_COMB) o:* %i; \
	    select -assert-count 4 $(STAGE_BANKS) $(STAGE_COMB) %co:+\$$dff[D] t:\$$dff %i; \
	    select -assert-count 1 $(STAGE_BANKS) $(STAGE_COMB) %co:+\$$dff[D] t:\$$dff %i w:u_streamer.mem_req_data %ci:+\$$dff[Q] %i; \
	    select -assert-count 1 $(STAGE_BANKS) $(STAGE_COMB) %co:+\$$dff[D] t:\$$dff %i w:u_streamer.holding %ci:+\$$dff[Q] %i; \
	    select -assert-count 1 $(STAGE_BANKS) $(STAGE_COMB) %co:+\$$dff[D] t:\$$dff %i w:u_streamer.hold_high %ci:+\$$dff[Q] %i; \
	    select -assert-count 1 $(STAGE_BANKS) $(STAGE_COMB) %co:+\$$dff[D] t:\$$dff %i w:u_streamer.rf_wr_data %ci:+\$$dff[Q] %i; \
	    select -assert-count 1 w:u_streamer.hold_high $(STAGE_COMB) %co:+\$$dff[D] t:\$$dff %i; \
	    select -assert-count 1 w:u_streamer.hold_high $(STAGE_COMB) %co:+\$$dff[D] t:\$$dff %i w:u_streamer.rf_wr_data %ci:+\$$dff[Q] %i" || \
	    { echo "mutant-stage-reads: FAIL the high pair's read data reaches more than mem_req_data, holding, hold_high and rf_wr_data"; exit 1; }
	@cd $(STAGE_READS) && failed=0; \
	    for variant in reread early; do \
	        nice sby -f -d $$variant stage_reads.sby $$variant > $$variant.log 2>&1; \
	        status=$$(cut -d' ' -f1 $$variant/status 2>/dev/null); \
	        if [ "$$status" = FAIL ]; then echo "mutant-stage-reads: variant $$variant fails the check, as it must"; \
	        else echo "mutant-stage-reads: FAIL variant $$variant ended $${status:-without a status}, expected FAIL"; failed=1; fi; \
	    done; \
	    nice sby -f -d proof stage_reads.sby proof > proof.log 2>&1; \
	    status=$$(cut -d' ' -f1 proof/status 2>/dev/null); \
	    grep -E 'summary: Elapsed clock' proof.log | sed 's/^.*summary: /mutant-stage-reads: proof /'; \
	    if [ "$$status" = PASS ]; then echo "mutant-stage-reads: proof passed"; \
	    else echo "mutant-stage-reads: FAIL proof ended $${status:-without a status}"; failed=1; fi; \
	    test $$failed -eq 0
	@echo "mutant-stage-reads: PASS high pair reads each word once per write, and its data is taken only after a read"

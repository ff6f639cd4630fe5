# ----------------------------------------------------------------------------
# views_check.mk : hand-off views read back with the integrator's tools
# ----------------------------------------------------------------------------
VIEWS_CHECK_DIR   ?= build/views_check
VIEWS_CHECK_LOGS  := $(VIEWS_CHECK_DIR)/logs
VIEWS_CHECK_ODB   ?= $(BACKEND_DIR)/6_final.odb
VIEWS_CHECK_GDS   ?= $(BACKEND_DIR)/6_final.gds
VIEWS_CHECK_STA   ?= nice sta -no_init -exit -threads 4
VIEWS_CHECK_OR    ?= nice openroad -no_init -exit -threads 4
VIEWS_CHECK_ENV    = VIEW_DIR=$(VIEW_DIR) VIEW_KIT=$(SETUP_DIR)/kit.tcl VIEW_REPORT_DIR=$(VIEWS_CHECK_DIR)

.PHONY: views-check

# Every session runs, one at a time, and the target fails if one failed or
# printed a warning or error of its tool. Each reading line goes to
# views_check.rpt.
views-check: $(VIEW_DIR)/done $(VIEWS_CHECK_GDS)
	@mkdir -p $(VIEWS_CHECK_LOGS)
	@rm -f $(VIEWS_CHECK_DIR)/views_check.rpt
	@failed=""; \
	run() { \
	    name=$$1; shift; \
	    echo "views-check: $$name"; \
	    log=$(VIEWS_CHECK_LOGS)/$$name.log; \
	    /usr/bin/time -f "$$name: %e s elapsed, %M KB peak" -o $(VIEWS_CHECK_LOGS)/$$name.time \
	        env $(VIEWS_CHECK_ENV) "$$@" > $$log 2>&1 || failed="$$failed $$name"; \
	    if grep -E '^(Warning|Error)|^\[(WARNING|ERROR)' $$log > $(VIEWS_CHECK_LOGS)/$$name.messages; then \
	        echo "views_check: FAIL $$name: $$(wc -l < $(VIEWS_CHECK_LOGS)/$$name.messages) tool messages," \
	            "first: $$(head -1 $(VIEWS_CHECK_LOGS)/$$name.messages)" >> $$log; \
	        case " $$failed " in *" $$name "*) ;; *) failed="$$failed $$name";; esac; \
	    fi; \
	    grep -h '^views_check:' $$log | tee -a $(VIEWS_CHECK_DIR)/views_check.rpt; \
	    cat $(VIEWS_CHECK_LOGS)/$$name.time | tee -a $(VIEWS_CHECK_DIR)/views_check.rpt; \
	}; \
	for corner in ss tt ff; do \
	    for mode in func shift; do \
	        run timing_$${corner}_$$mode VIEW_STEP=read VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	            $(VIEWS_CHECK_STA) scripts/views/read_timing.tcl; \
	    done; \
	done; \
	for corner in ss ff; do \
	    run compare_$$corner VIEW_STEP=compare VIEW_CORNER=$$corner VIEW_MODE=func \
	        $(VIEWS_CHECK_STA) scripts/views/read_timing.tcl; \
	done; \
	rm -f $(VIEWS_CHECK_DIR)/die.txt; \
	run abstract VIEW_ODB=$(VIEWS_CHECK_ODB) $(VIEWS_CHECK_OR) scripts/views/read_abstract.tcl; \
	run gds $(PYTHON_EXE) scripts/views/read_gds.py --gds $(VIEWS_CHECK_GDS) --top sukkur_pre \
	    --die $(VIEWS_CHECK_DIR)/die.txt --report $(VIEWS_CHECK_DIR)/gds_layers.tsv; \
	if [ -n "$$failed" ]; then \
	    echo "views-check: FAIL$$failed" | tee -a $(VIEWS_CHECK_DIR)/views_check.rpt; exit 1; \
	fi; \
	echo "views-check: PASS every view read" | tee -a $(VIEWS_CHECK_DIR)/views_check.rpt

# ----------------------------------------------------------------------------
# synth.mk : technology set-up and synthesis targets
# ----------------------------------------------------------------------------
SETUP_DIR     := build/setup
SETUP_INPUTS  := flow/lib/setup.tcl flow/lib/setup_rc.tcl $(FLOW_BLOCK)/macros.tcl
SETUP_OUTPUTS := $(SETUP_DIR)/kit.tcl $(SETUP_DIR)/cells.tcl $(SETUP_DIR)/margins.tcl $(SETUP_DIR)/rc.tcl

SYNTH_DIR     := build/synth
SYNTH_NETLIST := build/flow/1_synth.v
SYNTH_TOP     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
SYNTH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_INPUTS  := design.json flow/lib/synth.tcl flow/lib/synth_clock_gate.v flow/lib/synth_abc.script $(SYNTH_FILES) $(SETUP_OUTPUTS)

.PHONY: setup synth synth-stamps

# Stamps follow their inputs' content, so a touched file rebuilds nothing.
synth-stamps:

$(SETUP_DIR)/inputs.sha: synth-stamps
	@$(STAMP) $@ $(SETUP_INPUTS)

$(SYNTH_DIR)/inputs.sha: synth-stamps | $(SETUP_DIR)/done
	@$(STAMP) $@ $(SYNTH_INPUTS)

setup: $(SETUP_DIR)/done

$(SETUP_DIR)/done: $(SETUP_DIR)/inputs.sha
	mkdir -p $(SETUP_DIR)
	openroad -no_init -exit flow/lib/setup.tcl > $(SETUP_DIR)/setup.log 2>&1 || { tail -20 $(SETUP_DIR)/setup.log; exit 1; }
	touch $@

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(SYNTH_FILES)" || { echo "synth.mk: design.json lists no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR) $(dir $@)
	TMPDIR=/tmp SYNTH_TOP="$(SYNTH_TOP)" SYNTH_FILES="$(SYNTH_FILES)" SYNTH_PERIOD="$(SYNTH_PERIOD)" SYNTH_OUT="$@" \
	    yosys -q -l $(SYNTH_DIR)/synth.log -c flow/lib/synth.tcl > /dev/null || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(basename $@).stat | sed -n 5,14p

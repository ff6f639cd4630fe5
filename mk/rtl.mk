# ----------------------------------------------------------------------------
# rtl.mk : RTL lint and elaboration
# ----------------------------------------------------------------------------
RTL_BUILD  := build/rtl
RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_MODELS := models/fakeram7_64x256.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv models/fakeram7_128x64.sv
RTL_MACROS := fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeram7_128x64

.PHONY: lint lint-verilator lint-yosys

lint: lint-verilator lint-yosys

# Verilator, every warning on
lint-verilator: $(RTL_FILES) $(RTL_MODELS)
	mkdir -p $(RTL_BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module sukkur_pre --Mdir $(RTL_BUILD)/verilator \
	  $(RTL_MODELS) $(RTL_FILES) 2>&1 | tee $(RTL_BUILD)/verilator.log
	! grep -q '^%Error' $(RTL_BUILD)/verilator.log

# Yosys read_slang, macros as black boxes cut from the models' port lists
lint-yosys: $(RTL_FILES) $(RTL_MODELS)
	mkdir -p $(RTL_BUILD)/stubs
	for m in $(RTL_MODELS); do \
	  awk '/^module/ { print "(* blackbox *)" } { print } /^\);/ { print "endmodule"; exit }' $$m \
	    > $(RTL_BUILD)/stubs/$$(basename $$m); \
	done
	yosys -q -l $(RTL_BUILD)/yosys.log -p "read_slang $(addprefix $(RTL_BUILD)/stubs/,$(notdir $(RTL_MODELS))) \
	  $(RTL_FILES) --top sukkur_pre; hierarchy -check -top sukkur_pre; \
	  synth -top sukkur_pre -run begin:fine; stat"
	for m in $(RTL_MACROS); do grep -q "^ *[0-9]* *$$m$$" $(RTL_BUILD)/yosys.log; done

# ----------------------------------------------------------------------------
# bench.mk : build and run the top-level testbench with Verilator
# ----------------------------------------------------------------------------
BENCH_DIR     := build/tb
BENCH_TOP     := sukkur_pre_tb
BENCH_BIN     := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_THREADS ?= 4
BENCH_PERIOD  := 0.9375
TEST          ?= workload

BENCH_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"] or {}; print(" ".join(b.get("files", [])))')
BENCH_RUNS  := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"] or {}; print(" ".join(a.replace(" ", ",") for a in b.get("plusargs", [])))')

.PHONY: bench bench-build bench-trace

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every run of design.json, each with its own log
bench: $(BENCH_BIN)
	@fails=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  secs=$$(echo "$$end - $$start" | bc); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; fails=$$((fails + 1)); fi; \
	  printf '%-28s %-5s %6.1f s  %s\n' "$$run" $$verdict $$secs "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	test $$fails -eq 0

# One run with the port trace, for the reference model's checker
bench-trace: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +trace +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/trace_$(TEST).log 2>&1; \
	  grep -E "^BENCH (PASS|FAIL)$$" $(BENCH_DIR)/trace_$(TEST).log | tail -1

# ----------------------------------------------------------------------------
# refmodel.mk : reference-model tests and testbench trace check
# ----------------------------------------------------------------------------
REFMODEL_DIR     := build/refmodel
REFMODEL_ENTRIES ?= 512

# Workload run of the testbench, printing the port trace on stdout
TB_TRACE_RUN     ?= $(BENCH_BIN) +test=workload +trace +period_ns=$(BENCH_PERIOD)

.PHONY: refmodel-test model-check

refmodel-test:
	mkdir -p $(REFMODEL_DIR)
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider \
		--junitxml=$(REFMODEL_DIR)/test_model.xml tests/test_model.py

# pipefail, so that a failed simulation fails the target even when the
# checker is given a partial trace
model-check: bench-build
	mkdir -p $(REFMODEL_DIR)
	bash -o pipefail -c '$(TB_TRACE_RUN) | tee $(REFMODEL_DIR)/workload.trace \
		| python3 model/pre_model.py check --entries $(REFMODEL_ENTRIES) \
		| tee $(REFMODEL_DIR)/model_check.log'

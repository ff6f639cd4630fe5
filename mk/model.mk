# ----------------------------------------------------------------------------
# model.mk : Murphi protocol models, run outside CI
# ----------------------------------------------------------------------------

MODEL_DIR := build/model

.PHONY: model model-variants

# design as specified, then the seeded faults that must be caught
model:
	model/murphi/run_models.sh --out $(MODEL_DIR)
	model/murphi/run_models.sh --bug --out $(MODEL_DIR)

# every counterexample listed in the protocol models datasheet
model-variants:
	model/murphi/run_models.sh --variants --out $(MODEL_DIR)

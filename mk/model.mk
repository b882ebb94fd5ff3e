# PROTOCOL MODELS
# Outside CI. Each model and mutant runs on two threads and is stopped after five minutes.
MODEL_DIR := $(BUILD)/model

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: model-tools
	model/murphi/run_models.sh $(MODEL_DIR)

# Protocol models (Rumur), run outside CI: make model
.PHONY: model
model:
	MODEL_BUILD=$(abspath $(BUILD))/formal formal/run_models.sh

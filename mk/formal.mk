# Protocol models (Rumur), run outside CI: make model
.PHONY: model
model:
	MODEL_BUILD=$(CURDIR)/$(BUILD)/formal formal/run_models.sh

MODEL_DIR ?= $(BUILD)/model
MODEL_SECONDS ?= 300
MODELS := library_messages library_pipeline

.PHONY: model
model: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).log)

$(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that passes its time limit fails, so that it gets cut down.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_SECONDS) $< --threads $(THREADS) > $@.part; \
	status=$$?; mv $@.part $@; tail -n 3 $@; exit $$status

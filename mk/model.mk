MODEL_DIR ?= $(BUILD)/model
MODEL_SECONDS ?= 300
MODELS := library_messages library_pipeline

.PHONY: model model-threads
model: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).log)

# Rumur writes the thread count into the checker's C, and the checker reads no options. The stamp is
# rewritten only when THREADS changes, and that regenerates the checkers.
$(MODEL_DIR)/threads: model-threads
	mkdir -p $(MODEL_DIR)
	echo $(THREADS) | cmp -s - $@ || echo $(THREADS) > $@

$(MODEL_DIR)/%.c: formal/%.m $(MODEL_DIR)/threads
	rumur --deadlock-detection off --threads $(THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that passes its time limit fails, so that it gets cut down. A failed run leaves its output in
# the .part file and no log, so the next make runs it again.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_SECONDS) $< > $@.part; \
	status=$$?; tail -n 3 $@.part; \
	if [ $$status -eq 124 ]; then printf "\n%s ran past %s s\n" $* $(MODEL_SECONDS); fi; \
	if [ $$status -eq 0 ]; then mv $@.part $@; fi; \
	exit $$status

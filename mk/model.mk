MODEL_DIR ?= $(BUILD)/model
MODEL_SECONDS ?= 300
MODELS := library_messages library_pipeline

.PHONY: model model-threads model-mutants
model: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).log)

# Rumur writes the thread count into the checker's C, and the checker reads no options. The stamp is
# rewritten only when THREADS changes, and that regenerates the checkers.
$(MODEL_DIR)/threads: model-threads
	mkdir -p $(MODEL_DIR)
	echo $(THREADS) | cmp -s - $@ || echo $(THREADS) > $@

# Rumur's own deadlock detection stays off. Each model ends in a quiet state, which that detection
# would report, and its liveness property checks deadlock instead (see formal/README.rst).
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

# MUTANTS
# Each mutant is a model with one switch cleared, and its run must stop on the property named here.
MODEL_MUTANTS := \
	library_messages.SNOOP_READS \
	library_messages.DEFER_WB_ACK \
	library_messages.DROP_ON_COMMIT \
	library_messages.ACK_EVERY_RESTORE \
	library_pipeline.WRITE_BUBBLE \
	library_pipeline.CHECK_LANDING_SOURCE \
	library_pipeline.OLDEST_FIRST \
	library_pipeline.ACK_EVERY_RESTORE \
	library_pipeline.SNOOP_WRITES \
	library_pipeline.DEFER_WB_ACK \
	library_pipeline.DROP_ON_COMMIT

mutant_property.library_messages.SNOOP_READS := full buffers hold the library value
mutant_property.library_messages.DEFER_WB_ACK := slot started from a stale restore
mutant_property.library_messages.DROP_ON_COMMIT := prefetch hit on an old schedule
mutant_property.library_messages.ACK_EVERY_RESTORE := everything drains
mutant_property.library_pipeline.WRITE_BUBBLE := library entries hold the value written
mutant_property.library_pipeline.CHECK_LANDING_SOURCE := slot started from a stale restore
mutant_property.library_pipeline.OLDEST_FIRST := write-backs to one source land in arrival order
mutant_property.library_pipeline.ACK_EVERY_RESTORE := everything drains
mutant_property.library_pipeline.SNOOP_WRITES := full buffers hold the library value
mutant_property.library_pipeline.DEFER_WB_ACK := slot started before the resend of its own write-back
mutant_property.library_pipeline.DROP_ON_COMMIT := prefetch hit on an old schedule

model-mutants: $(foreach name,$(MODEL_MUTANTS),$(MODEL_DIR)/mutants/$(name).result)

$(MODEL_DIR)/mutants/%.m: $(foreach name,$(MODELS),formal/$(name).m)
	mkdir -p $(@D)
	sed 's/^\(  $(subst .,,$(suffix $*)): *\)true;/\1false;/' formal/$(basename $*).m > $@
	grep -q '^  $(subst .,,$(suffix $*)): *false;' $@ || { echo "no switch $(subst .,,$(suffix $*)) in $(basename $*)"; rm $@; exit 1; }

$(MODEL_DIR)/mutants/%.c: $(MODEL_DIR)/mutants/%.m $(MODEL_DIR)/threads
	rumur --deadlock-detection off --threads $(THREADS) --output $@ $<

# A mutant that passes, runs out of time or stops on another property survives, and the target fails.
$(MODEL_DIR)/mutants/%.result: $(MODEL_DIR)/mutants/%.bin
	@timeout $(MODEL_SECONDS) $< > $@.part; \
	status=$$?; \
	if [ -n "$(mutant_property.$*)" ] && [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "error(s) found" $@.part \
	   && grep -q "$(mutant_property.$*)" $@.part; then \
	  mv $@.part $@; echo "$*: stops on \"$(mutant_property.$*)\""; \
	else \
	  echo "$*: survives, no stop on \"$(mutant_property.$*)\" (exit $$status)"; exit 1; \
	fi

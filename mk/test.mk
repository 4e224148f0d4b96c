# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so one landing shows every miss.
TEST_STEPS ?= model-test function-lane function-top mutants-lane synth-lane place-lane check-floorplan-lane early-lane route-lane flow-slack-lane equiv-lane synth-top place-top check-floorplan-top early-top cts-top grt-top flow-slack-top equiv-top

.PHONY: test

test:
	scripts/run_steps.sh $(TEST_STEPS)

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so one landing shows every miss.
TEST_STEPS ?= model-test function-lane function-top synth-lane place-lane flow-slack-lane early-lane check-floorplan-lane eqcheck-lane synth-top place-top flow-slack-top early-top check-floorplan-top eqcheck-top

.PHONY: test

test:
	scripts/run_steps.sh $(TEST_STEPS)

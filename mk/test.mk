# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so one landing shows every miss.
TEST_STEPS ?= model-test function-lane function-top synth-lane place-lane early-lane check-floorplan-lane eqcheck-lane synth-top place-top early-top check-floorplan-top

.PHONY: test

test:
	scripts/run_steps.sh $(TEST_STEPS)

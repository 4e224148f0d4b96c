# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side, each in its own order. Each step runs even when an
# earlier one failed, so one landing shows every miss.
TEST_FUNCTION_STEPS ?= model-test check-flow-slack-case check-tool-rows-case function-lane function-top coverage-lane coverage-top mutants-lane mutants-top
TEST_LAYOUT_STEPS ?= synth-lane place-lane check-floorplan-lane early-lane final-lane flow-slack-lane equiv-lane \
  synth-top place-top check-floorplan-top early-top cts-top grt-top route-top final-top flow-slack-top equiv-top \
  check-port-buffers-case check-port-buffers-top

.PHONY: test

test:
	scripts/run_steps.sh $(TEST_FUNCTION_STEPS) -- $(TEST_LAYOUT_STEPS)

# SIGN-OFF BY LEVEL
# Each partial run has its own folder, since a run empties its folder first.
FUNCTION_CHECKS ?= lock,design,bench
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: function-lane function-top mutants-lane mutants-top signoff-lane signoff-top signoff

function-lane:
	signoff run signoff/wsu_lane.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/wsu_lane.function

function-top:
	signoff run signoff/kakisa_wsu.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/kakisa_wsu.function

mutants-lane:
	signoff run signoff/wsu_lane.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/wsu_lane.mutants

mutants-top:
	signoff run signoff/kakisa_wsu.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/kakisa_wsu.mutants

# The lane's whole run is pinned to the layout's cores, beside the top's runs on others.
SIGNOFF_LANE_CORES ?= 0-3

signoff-lane: final-lane
	taskset -c $(SIGNOFF_LANE_CORES) signoff run signoff/wsu_lane.toml -j $(THREADS)

signoff-top: final-top
	signoff run signoff/kakisa_wsu.toml -j $(THREADS)

# The project's own checks run on the same final databases as the two runs: the hand-off views, gate-level
# MBIST through the TAP and AHB, scan shift and four-state reset simulation, flat timing, the targets that the
# command does not measure, the flow's slack against the pending list, and the stand-ins that its tool rows
# name, each with the case that it must fail. Every step runs even when an earlier one failed, and the run
# fails when one failed. A tool row stands only when its stand-in passed in this run.
SIGNOFF_STEP_LOGS = $(BUILD)/signoff/steps
SIGNOFF_STEPS = signoff-lane signoff-top handoff mbist-sim mbist-sim-random mbist-sim-fault mbist-sim-ahb \
  mbist-sim-ahb-fault shift-sim reset-sim flat-timing check-targets-case check-targets check-port-buffers-case \
  check-port-buffers-top ir-top ir-top-fault check-stil-case check-flow-slack-case flow-slack-lane flow-slack-top

signoff:
	rm -rf $(SIGNOFF_STEP_LOGS)
	STEP_LOG_DIR=$(SIGNOFF_STEP_LOGS) scripts/run_steps.sh $(SIGNOFF_STEPS); status=$$?; \
	  python3 scripts/check_tool_rows.py --pending signoff/pending --results $(SIGNOFF_STEP_LOGS)/lane0.results \
	    || status=1; \
	  exit $$status

# A tool row whose stand-in failed, and one that names no stand-in, must fail.
.PHONY: check-tool-rows-case
check-tool-rows-case:
	python3 scripts/check_tool_rows.py --pending tests/cases/tool_rows/pending --results tests/cases/tool_rows/passed.results
	! python3 scripts/check_tool_rows.py --pending tests/cases/tool_rows/pending --results tests/cases/tool_rows/failed.results
	! python3 scripts/check_tool_rows.py --pending tests/cases/tool_rows/pending_bare --results tests/cases/tool_rows/passed.results

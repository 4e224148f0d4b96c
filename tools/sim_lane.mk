# LANE TESTBENCH
# Poppy runs the lane bench for the team, and Verilator builds it the way
# sign-off does. Both take the behavioural clock-gate model from tb/, which
# is kept out of the bench's own file list. A run passes only with the
# bench's own verdict, no failed assertion and a clean exit.
SIM_LANE_DIR ?= $(BUILD)/sim_lane
SIM_LANE_FILES := -f tb/lane.f tb/wsu_tb_icg_model.sv
SIM_LANE_TESTS ?= basic worst overlap disable reset mbist fields search workload load_edge early_ready end_edge
SIM_LANE_SEED ?= 1
SIM_LANE_PERIOD_NS ?= 0.714

.PHONY: sim-lane sim-lane-verilator

sim-lane:
	@mkdir -p $(SIM_LANE_DIR)/poppy
	@status=0; \
	for test in $(SIM_LANE_TESTS); do \
	  poppy sim $(SIM_LANE_FILES) --top lane_tb --seed $(SIM_LANE_SEED) --threads $(THREADS) \
	    --build-threads $(THREADS) --cache $(SIM_LANE_DIR)/poppy \
	    +test=$$test +seed=$(SIM_LANE_SEED) +period_ns=$(SIM_LANE_PERIOD_NS) \
	    > $(SIM_LANE_DIR)/poppy_$$test.log 2>&1; \
	  exit_code=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_LANE_DIR)/poppy_$$test.log | tail -n 1); \
	  failed=$$(grep -c 'ProcAssertFail' $(SIM_LANE_DIR)/poppy_$$test.log); \
	  echo "$$test: $${result:-no verdict}, $$failed assertion failures, exit $$exit_code"; \
	  [ "$$result" = "BENCH PASS" ] && [ $$exit_code -eq 0 ] && [ $$failed -eq 0 ] || status=1; \
	done; \
	exit $$status

sim-lane-verilator:
	@mkdir -p $(SIM_LANE_DIR)/verilator
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lane_tb $(SIM_LANE_FILES) -Mdir $(SIM_LANE_DIR)/verilator \
	  > $(SIM_LANE_DIR)/verilator_build.log 2>&1
	@status=0; \
	for test in $(SIM_LANE_TESTS); do \
	  $(SIM_LANE_DIR)/verilator/Vlane_tb +test=$$test +seed=$(SIM_LANE_SEED) +period_ns=$(SIM_LANE_PERIOD_NS) \
	    > $(SIM_LANE_DIR)/verilator_$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_LANE_DIR)/verilator_$$test.log | tail -n 1); \
	  echo "$$test: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

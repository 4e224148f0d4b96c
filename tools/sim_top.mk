# TOP-LEVEL TESTBENCH
# The bench runs in Poppy for the team and in Verilator as sign-off builds it.
# The clock gate's behavioural model stands in for the kit cell in both, and
# the run of every reset together starts from random flop values.
# A run passes only with the bench's own verdict, no failed assertion and a
# clean exit. The random start runs without the design's assertions, because
# Poppy draws their first-reset flags at random too, so they can fire before
# any reset; the other runs check them.
SIM_TOP_DIR ?= $(BUILD)/sim_top
SIM_TOP_FILES := -f tb/wsu.f tb/wsu_tb_icg_model.sv
# The library probe counts the writes held back behind reads, which the collide run needs above zero. The
# configuration probe holds each lane's configuration pins to the CFG words of the last commit. Sign-off builds
# the bench without them.
SIM_TOP_PROBE := tb/wsu_tb_library_probe.sv tb/wsu_tb_config_probe.sv
SIM_TOP_TESTS ?= workload core_reset fabric_reset tap_reset all_resets mbist_tap mbist_ahb slots windows collide model strobes \
  reschedule mbist_refusal status_poll cmd_retry
SIM_TOP_SEED ?= 1
SIM_TOP_PERIOD_NS ?= 0.714

.PHONY: sim-top sim-top-verilator

sim-top:
	@mkdir -p $(SIM_TOP_DIR)/poppy
	@status=0; \
	for test in $(SIM_TOP_TESTS); do \
	  extra=""; [ $$test = all_resets ] && extra="--two-state=random:$(SIM_TOP_SEED) --two-state-module kakisa_wsu --two-state-no-assert"; \
	  poppy sim $(SIM_TOP_FILES) $(SIM_TOP_PROBE) --top wsu_tb --seed $(SIM_TOP_SEED) $$extra --threads $(THREADS) \
	    --build-threads $(THREADS) --cache $(SIM_TOP_DIR)/poppy \
	    +test=$$test +seed=$(SIM_TOP_SEED) +period_ns=$(SIM_TOP_PERIOD_NS) \
	    > $(SIM_TOP_DIR)/poppy_$$test.log 2>&1; \
	  exit_code=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_TOP_DIR)/poppy_$$test.log | tail -n 1); \
	  failed=$$(grep -c 'ProcAssertFail' $(SIM_TOP_DIR)/poppy_$$test.log); \
	  echo "$$test: $${result:-no verdict}, $$failed assertion failures, exit $$exit_code"; \
	  [ "$$result" = "BENCH PASS" ] && [ $$exit_code -eq 0 ] && [ $$failed -eq 0 ] || status=1; \
	done; \
	exit $$status

sim-top-verilator:
	@mkdir -p $(SIM_TOP_DIR)/verilator
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module wsu_tb $(SIM_TOP_FILES) -Mdir $(SIM_TOP_DIR)/verilator > $(SIM_TOP_DIR)/verilator_build.log 2>&1
	@status=0; \
	for test in $(SIM_TOP_TESTS); do \
	  extra=""; [ $$test = all_resets ] && extra="+verilator+rand+reset+2"; \
	  start=$$(date +%s%N); \
	  $(SIM_TOP_DIR)/verilator/Vwsu_tb +test=$$test +seed=$(SIM_TOP_SEED) $$extra +period_ns=$(SIM_TOP_PERIOD_NS) \
	    > $(SIM_TOP_DIR)/verilator_$$test.log 2>&1; \
	  end=$$(date +%s%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_TOP_DIR)/verilator_$$test.log | tail -n 1); \
	  echo "$$test: $${result:-no verdict} ($$(( (end - start) / 1000000 )) ms)"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

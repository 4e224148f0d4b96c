# PROJECT CHECKS IN THE SIMULATOR AND THE ROUTER
# Poppy runs the four-state reset check and the scan shift check, and laypnr writes the stitched netlists
# and reads the clock timing that the target check needs.
CHECK_SEED ?= 1
CHECK_POPPY = poppy sim --seed $(CHECK_SEED) --threads $(THREADS) --build-threads $(THREADS)

LANE_MACRO_MODELS := tb/models/fakeram7_128x64.sv
TOP_MACRO_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
LANE_CELL_MODELS := $(LANE_CHECKS)/cells/models.f
TOP_CELL_MODELS := $(TOP_CHECKS)/cells/models.f

# run_check LOG VERDICT COMMAND
# A run passes only when Poppy exits 0 and the bench printed its own pass line.
define run_check
mkdir -p $(dir $(1))
$(3) > $(1) 2>&1; status=$$?; grep -v ': warning:' $(1) | tail -n 4; \
  [ $$status -eq 0 ] && grep -q '^$(2)' $(1)
endef

# FOUR-STATE RESET
.PHONY: reset-sim-lane-rtl reset-sim-lane-netlist reset-sim-top-rtl reset-sim-top-netlist
.PHONY: reset-sim-lane reset-sim-top reset-sim

reset-sim-lane-rtl: $(LANE_CELL_MODELS)
	@$(call run_check,$(LANE_CHECKS)/reset_rtl.log,RESET SIM PASS,$(CHECK_POPPY) --cache $(LANE_CHECKS)/poppy_rtl \
	  -f $(LANE_CELL_MODELS) $(LANE_MACRO_MODELS) $(LANE_RTL) scripts/reset_sim/reset_sim_lane_tb.sv \
	  --top reset_sim_lane_tb)

reset-sim-lane-netlist: $(LANE_CELL_MODELS) $(BUILD)/wsu_lane/synth/wsu_lane.v
	@$(call run_check,$(LANE_CHECKS)/reset_netlist.log,RESET SIM PASS,$(CHECK_POPPY) --cache $(LANE_CHECKS)/poppy_netlist \
	  -nospecify -f $(LANE_CELL_MODELS) $(LANE_MACRO_MODELS) rtl/common/wsu_pkg.sv $(LANE_SYNTH)/wsu_lane.v \
	  scripts/reset_sim/reset_sim_lane_tb.sv --top reset_sim_lane_tb)

reset-sim-top-rtl: $(TOP_CELL_MODELS)
	@$(call run_check,$(TOP_CHECKS)/reset_rtl.log,RESET SIM PASS,$(CHECK_POPPY) --cache $(TOP_CHECKS)/poppy_rtl \
	  -f $(TOP_CELL_MODELS) $(TOP_MACRO_MODELS) $(TOP_RTL) $(filter-out $(TOP_RTL),$(LANE_RTL)) scripts/reset_sim/reset_sim_top_tb.sv \
	  --top reset_sim_top_tb)

# The lanes run as their own synthesized netlists inside the top's.
reset-sim-top-netlist: $(TOP_CELL_MODELS) $(BUILD)/kakisa_wsu/synth/kakisa_wsu.v $(BUILD)/wsu_lane/synth/wsu_lane.v
	@$(call run_check,$(TOP_CHECKS)/reset_netlist.log,RESET SIM PASS,$(CHECK_POPPY) --cache $(TOP_CHECKS)/poppy_netlist \
	  -nospecify -f $(TOP_CELL_MODELS) $(TOP_MACRO_MODELS) rtl/common/wsu_pkg.sv $(LANE_SYNTH)/wsu_lane.v \
	  $(TOP_SYNTH)/kakisa_wsu.v scripts/reset_sim/reset_sim_top_tb.sv --top reset_sim_top_tb)

reset-sim-lane: reset-sim-lane-rtl reset-sim-lane-netlist
reset-sim-top: reset-sim-top-rtl reset-sim-top-netlist
reset-sim: reset-sim-lane reset-sim-top

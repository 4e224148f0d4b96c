# EARLY SIGN-OFF OF CONSTRAINTS
# Each level's constraints are judged on its placed DEF once the layout has one, else on its synthesized
# netlist.
LANE_EARLY_INPUT = $(firstword $(wildcard $(BUILD)/wsu_lane/flow/placed.def) $(BUILD)/wsu_lane/synth/wsu_lane.v)
TOP_EARLY_INPUT = $(firstword $(wildcard $(BUILD)/kakisa_wsu/flow/placed.def) $(BUILD)/kakisa_wsu/synth/kakisa_wsu.v)

.PHONY: early-lane early-top early

early-lane: $(LANE_EARLY_INPUT)
	signoff run -j $(THREADS) signoff/wsu_lane.toml --early $(LANE_EARLY_INPUT)

early-top: $(TOP_EARLY_INPUT)
	signoff run -j $(THREADS) signoff/kakisa_wsu.toml --early $(TOP_EARLY_INPUT)

early: early-lane early-top

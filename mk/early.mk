# EARLY SIGN-OFF OF CONSTRAINTS
# Each level's constraints are judged on its placed DEF once the layout has one, else on its synthesized
# netlist. Only the netlist is a prerequisite, so that a check never starts the layout flow.
LANE_PLACED = $(wildcard $(BUILD)/wsu_lane/flow/placed.def)
TOP_PLACED = $(wildcard $(BUILD)/kakisa_wsu/flow/placed.def)
LANE_EARLY_NETLIST = $(if $(LANE_PLACED),,$(BUILD)/wsu_lane/synth/wsu_lane.v)
TOP_EARLY_NETLIST = $(if $(TOP_PLACED),,$(BUILD)/kakisa_wsu/synth/kakisa_wsu.v)

.PHONY: early-lane early-top early

early-lane: $(LANE_EARLY_NETLIST)
	signoff run -j $(THREADS) signoff/wsu_lane.toml --early $(or $(LANE_PLACED),$(LANE_EARLY_NETLIST))

early-top: $(TOP_EARLY_NETLIST)
	signoff run -j $(THREADS) signoff/kakisa_wsu.toml --early $(or $(TOP_PLACED),$(TOP_EARLY_NETLIST))

early: early-lane early-top

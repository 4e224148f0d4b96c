# EQUIVALENCE
# The last netlist of the layout flow is proved against the RTL, or the synthesized netlist before the
# layout has one. The checker refuses inputs behind a symbolic link or in its working folder, so it runs in
# the real build folder with its inputs one level below.
EQ_WALL_SECONDS ?= 1800
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LANE_EQ_LIBS := $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram7_128x64.lib
TOP_EQ_LIBS := $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram7_256x32.lib

LANE_EQ_NETLIST ?= $(firstword $(wildcard $(BUILD)/wsu_lane/flow/final.v $(BUILD)/wsu_lane/flow/results/6_final.v) $(BUILD)/wsu_lane/synth/wsu_lane.v)
TOP_EQ_NETLIST ?= $(firstword $(wildcard $(BUILD)/kakisa_wsu/flow/final.v $(BUILD)/kakisa_wsu/flow/results/6_final.v) $(BUILD)/kakisa_wsu/synth/kakisa_wsu.v)

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# eq_job LEVEL LIBS CLOCKS CONTROL_RULE
define eq_job
sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$(call quoted_list,$(2))|" -e "s|@CLOCKS@|$(call quoted_list,$(3))|" \
  -e 's|@CONTROL_RULE@|$(4)|' -e 's|@WALL@|$(EQ_WALL_SECONDS)|' tools/eqcheck.job
endef

# Where the reference holds an x (a read past the end of an array, say), synthesis may give it any value,
# so the job then lets the netlist match either.
EQ_GOLDEN_X = if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/reference.findings; then \
  sed -i 's/^golden_x: free$$/golden_x: dont_care/' $(EQ_DIR)/job.yaml; fi

.PHONY: eqcheck-lane eqcheck-top

# The scan outputs carry the chains in the netlist and nothing in the RTL, so both sides lose them and the
# job holds scan_en and test_mode low.
eqcheck-lane: $(LANE_EQ_NETLIST)
	$(eval EQ_DIR := $(realpath $(BUILD))/wsu_lane/eqcheck)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top wsu_lane $(addprefix --lib ,$(LANE_EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(LANE_RTL) > $(EQ_DIR)/reference.log 2>&1
	tools/strip_outputs.py $(LANE_EQ_NETLIST) $(EQ_DIR)/in/netlist.v wsu_lane scan_out
	cp -r $(LANE_SYNTH)/stages $(EQ_DIR)/in/stages
	$(call eq_job,wsu_lane,$(LANE_EQ_LIBS),clk,on) > $(EQ_DIR)/job.yaml
	$(EQ_GOLDEN_X)
	echo $(LANE_EQ_NETLIST) > $(EQ_DIR)/netlist_source.txt
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 5 eqcheck.out; exit $$status

# The lanes are hardened blocks, so they stay boxes compared at their pins. With three clocks the checker's
# pulse rule is off, and the crossings are left to sign-off's crossing check.
eqcheck-top: $(TOP_EQ_NETLIST)
	$(eval EQ_DIR := $(realpath $(BUILD))/kakisa_wsu/eqcheck)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top kakisa_wsu $(addprefix --lib ,$(TOP_EQ_LIBS)) --blackbox wsu_lane --remove-port scan_out \
	  --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(TOP_RTL) > $(EQ_DIR)/reference.log 2>&1
	tools/strip_outputs.py $(TOP_EQ_NETLIST) $(EQ_DIR)/in/netlist.v kakisa_wsu scan_out
	cp -r $(TOP_SYNTH)/stages $(EQ_DIR)/in/stages
	$(call eq_job,kakisa_wsu,$(TOP_EQ_LIBS),clk hclk tck,off) > $(EQ_DIR)/job.yaml
	$(EQ_GOLDEN_X)
	echo $(TOP_EQ_NETLIST) > $(EQ_DIR)/netlist_source.txt
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 5 eqcheck.out; exit $$status

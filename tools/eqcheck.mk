# EQUIVALENCE
# The last netlist of the layout flow is proved against the RTL, or the synthesized netlist before the
# layout has placed the level. The checker refuses inputs behind a symbolic link or in its working folder,
# so it runs in the real build folder with its inputs one level below.
EQ_WALL_SECONDS ?= 1800
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LANE_EQ_LIBS := $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram7_128x64.lib
TOP_EQ_LIBS := $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram7_256x32.lib

# The flow's last database is taken as DEF and written out as a netlist, tap cells and all, which the
# checker drops. Only the synthesized netlist is a prerequisite, so that a check never starts the layout flow.
EQ_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
EQ_CELL_LEFS := $(EQ_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(EQ_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_EQ_LEFS := $(EQ_CELL_LEFS) $(EQ_LEF_DIR)/fakeram7_128x64.lef
TOP_EQ_LEFS := $(EQ_CELL_LEFS) $(EQ_LEF_DIR)/fakeram_256x128.lef $(EQ_LEF_DIR)/fakeram7_256x32.lef \
  $(BUILD)/wsu_lane/flow/results/wsu_lane.lef
LANE_FLOW_DEF = $(firstword $(wildcard $(addprefix $(BUILD)/wsu_lane/flow/,final.def routed.def grt.def cts.def placed.def)))
TOP_FLOW_DEF = $(firstword $(wildcard $(addprefix $(BUILD)/kakisa_wsu/flow/,final.def routed.def grt.def cts.def placed.def)))

# eq_netlist LEVEL FLOW_DEF LEFS: the netlist to prove, in the checker's input folder
define eq_netlist
$(if $(2),NETLIST_LEFS="$(3)" NETLIST_DEF=$(2) NETLIST_OUT=$(EQ_DIR)/flow_netlist.v \
  laypnr -threads $(THREADS) -no_init -exit tools/def_netlist.tcl > $(EQ_DIR)/def_netlist.log 2>&1 && )\
tools/strip_outputs.py $(if $(2),$(EQ_DIR)/flow_netlist.v,$(BUILD)/$(1)/synth/$(1).v) $(EQ_DIR)/in/netlist.v $(1) scan_out
echo $(or $(2),$(BUILD)/$(1)/synth/$(1).v) > $(EQ_DIR)/netlist_source.txt
endef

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

.PHONY: equiv-lane equiv-top

# The scan outputs carry the chains in the netlist and nothing in the RTL, so both sides lose them and the
# job holds scan_en and test_mode low.
equiv-lane: $(if $(LANE_FLOW_DEF),,$(BUILD)/wsu_lane/synth/wsu_lane.v)
	$(eval EQ_DIR := $(realpath $(BUILD))/wsu_lane/eqcheck)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top wsu_lane $(addprefix --lib ,$(LANE_EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(LANE_RTL) > $(EQ_DIR)/reference.log 2>&1
	$(call eq_netlist,wsu_lane,$(LANE_FLOW_DEF),$(LANE_EQ_LEFS))
	cp -r $(LANE_SYNTH)/stages $(EQ_DIR)/in/stages
	$(call eq_job,wsu_lane,$(LANE_EQ_LIBS),clk,on) > $(EQ_DIR)/job.yaml
	$(EQ_GOLDEN_X)
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 5 eqcheck.out; exit $$status

# The lanes are hardened blocks, so they stay boxes compared at their pins. With three clocks the checker's
# pulse rule is off, and the crossings are left to sign-off's crossing check.
equiv-top: $(if $(TOP_FLOW_DEF),,$(BUILD)/kakisa_wsu/synth/kakisa_wsu.v)
	$(eval EQ_DIR := $(realpath $(BUILD))/kakisa_wsu/eqcheck)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top kakisa_wsu $(addprefix --lib ,$(TOP_EQ_LIBS)) --blackbox wsu_lane --remove-port scan_out \
	  --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(TOP_RTL) > $(EQ_DIR)/reference.log 2>&1
	$(call eq_netlist,kakisa_wsu,$(TOP_FLOW_DEF),$(TOP_EQ_LEFS))
	cp -r $(TOP_SYNTH)/stages $(EQ_DIR)/in/stages
	$(call eq_job,kakisa_wsu,$(TOP_EQ_LIBS),clk hclk tck,off) > $(EQ_DIR)/job.yaml
	$(EQ_GOLDEN_X)
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 5 eqcheck.out; exit $$status

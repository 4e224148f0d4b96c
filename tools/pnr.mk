# LAYOUT THROUGH PLACEMENT

LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
PNR_THREADS ?= 4

# Laypnr's own tree options: the skew bound keeps the builder from spending
# skew on timing.
PNR_CTS_ARGS ?= -max_skew 30

LANE_NETLIST ?= $(BUILD)/wsu_lane/synth/wsu_lane.v
LANE_SDC ?= constraints/wsu_lane/flow.sdc
TOP_NETLIST ?= $(BUILD)/kakisa_wsu/synth/kakisa_wsu.v
TOP_SDC ?= constraints/kakisa_wsu/flow.sdc

# flow_vars LEVEL NETLIST SDC
define flow_vars
DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
RESULTS_DIR=$(abspath $(BUILD)/$(1)/flow/results) \
LOG_DIR=$(abspath $(BUILD)/$(1)/flow/logs) \
REPORTS_DIR=$(abspath $(BUILD)/$(1)/flow/reports) \
OBJECTS_DIR=$(abspath $(BUILD)/$(1)/flow/objects) \
SYNTH_NETLIST_FILES=$(abspath $(2)) SDC_FILE=$(abspath $(3)) \
SCAN_HANDOFF_DIR=$(abspath $(BUILD)/$(1)/flow) \
LANE_VIEWS=$(abspath $(BUILD)/wsu_lane/flow/results) \
REPAIR_SETTINGS_TCL=$(CURDIR)/tools/pnr_repair.tcl \
CTS_ARGS="$(PNR_CTS_ARGS)"
endef

# run_flow LEVEL NETLIST SDC TARGET STALE
# The -o options keep the stock flow from synthesizing the copied netlist
# again, so it cannot see a new one either. STALE names the results that the
# target removes to have them built anew.
define run_flow
mkdir -p $(BUILD)/$(1)/flow/results $(BUILD)/$(1)/flow/logs
cp $(2) $(BUILD)/$(1)/flow/results/1_2_yosys.v
cp $(3) $(BUILD)/$(1)/flow/results/1_2_yosys.sdc
cd $(BUILD)/$(1)/flow/results && rm -f $(5)
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(call flow_vars,$(1),$(2),$(3)) \
  -o $(abspath $(BUILD)/$(1)/flow/results/1_2_yosys.v) \
  -o $(abspath $(BUILD)/$(1)/flow/results/1_2_yosys.sdc) $(4)
endef

# write_def LEVEL STAGE NAME
define write_def
echo 'read_db $(abspath $(BUILD)/$(1)/flow/results/$(2).odb)' > $(BUILD)/$(1)/flow/write_$(3).tcl
echo 'write_def $(abspath $(BUILD)/$(1)/flow/$(3).def)' >> $(BUILD)/$(1)/flow/write_$(3).tcl
$(LAYPNR) -threads $(PNR_THREADS) -exit $(BUILD)/$(1)/flow/write_$(3).tcl > $(BUILD)/$(1)/flow/logs/write_$(3).log
endef

LANE_OUT = $(BUILD)/wsu_lane/flow
TOP_OUT = $(BUILD)/kakisa_wsu/flow
LANE_ABSTRACT = $(LANE_OUT)/results/wsu_lane.lef

.PHONY: floorplan-lane place-lane abstract-lane floorplan-top place-top

floorplan-lane: $(LANE_OUT)/floorplan.def
place-lane: $(LANE_OUT)/placed.def
abstract-lane: $(LANE_ABSTRACT)
floorplan-top: $(TOP_OUT)/floorplan.def
place-top: $(TOP_OUT)/placed.def

$(LANE_OUT)/floorplan.def: $(LANE_NETLIST) $(wildcard $(dir $(LANE_SDC))*.sdc) $(wildcard flow/wsu_lane/*) tools/pnr_repair.tcl
	$(call run_flow,wsu_lane,$(LANE_NETLIST),$(LANE_SDC),floorplan,1_synth.* 2_* 3_* wsu_lane*)
	$(call write_def,wsu_lane,2_floorplan,floorplan)

$(LANE_OUT)/placed.def: $(LANE_OUT)/floorplan.def
	$(call run_flow,wsu_lane,$(LANE_NETLIST),$(LANE_SDC),place,3_* wsu_lane*)
	$(call write_def,wsu_lane,3_place,placed)

# One corner a session, because with both loaded the fast view takes the
# slow clock-to-output and hides hold at the top. These views come from the
# placed lane, whose clock pin still carries every register's clock input, so
# they serve the top's placement but not its clock tree.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
corner_libs = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

$(LANE_ABSTRACT): $(LANE_OUT)/placed.def flow/wsu_lane/views.tcl
	grep -v '^set_driving_cell' $(LANE_OUT)/results/3_place.sdc > $(LANE_OUT)/results/views.sdc
	VIEW_LIBS="$(call corner_libs,SS)" VIEW_DB=$(LANE_OUT)/results/3_place.odb VIEW_SDC=$(LANE_OUT)/results/views.sdc \
	  VIEW_RC=$(PLATFORM_DIR)/setRC.tcl VIEW_NAME=wsu_lane_slow VIEW_LIBERTY=$(LANE_OUT)/results/wsu_lane_slow.lib \
	  VIEW_LEF=$(LANE_ABSTRACT).new $(LAYPNR) -threads $(PNR_THREADS) -exit flow/wsu_lane/views.tcl > $(LANE_OUT)/logs/views_slow.log 2>&1
	VIEW_LIBS="$(call corner_libs,FF)" VIEW_DB=$(LANE_OUT)/results/3_place.odb VIEW_SDC=$(LANE_OUT)/results/views.sdc \
	  VIEW_RC=$(PLATFORM_DIR)/setRC.tcl VIEW_NAME=wsu_lane_fast VIEW_LIBERTY=$(LANE_OUT)/results/wsu_lane_fast.lib \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit flow/wsu_lane/views.tcl > $(LANE_OUT)/logs/views_fast.log 2>&1
	VIEW_LIBS="$(call corner_libs,TT)" VIEW_DB=$(LANE_OUT)/results/3_place.odb VIEW_SDC=$(LANE_OUT)/results/views.sdc \
	  VIEW_RC=$(PLATFORM_DIR)/setRC.tcl VIEW_NAME=wsu_lane_typ VIEW_LIBERTY=$(LANE_OUT)/results/wsu_lane_typ.lib \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit flow/wsu_lane/views.tcl > $(LANE_OUT)/logs/views_typ.log 2>&1
	mv $(LANE_ABSTRACT).new $(LANE_ABSTRACT)

$(TOP_OUT)/floorplan.def: $(TOP_NETLIST) $(wildcard $(dir $(TOP_SDC))*.sdc) $(LANE_ABSTRACT) $(wildcard flow/kakisa_wsu/*) $(wildcard flow/wsu_lane/*)
	$(call run_flow,kakisa_wsu,$(TOP_NETLIST),$(TOP_SDC),floorplan,1_synth.* 2_* 3_*)
	$(call write_def,kakisa_wsu,2_floorplan,floorplan)

$(TOP_OUT)/placed.def: $(TOP_OUT)/floorplan.def
	$(call run_flow,kakisa_wsu,$(TOP_NETLIST),$(TOP_SDC),place,3_*)
	$(call write_def,kakisa_wsu,3_place,placed)

# FLOORPLAN AND SCAN CHECK
# The check reads only the placed DEF, the level's settings and LEF views.
.PHONY: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_OUT)/placed.def
	python3 scripts/check_floorplan.py wsu_lane $(LANE_OUT)/placed.def

check-floorplan-top: $(TOP_OUT)/placed.def
	python3 scripts/check_floorplan.py kakisa_wsu $(TOP_OUT)/placed.def --lef $(LANE_ABSTRACT)

# LAYOUT

LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
PNR_THREADS ?= 4
# Each run is pinned to its own cores, so parallel runs on the machine do not
# share them.
PNR_CORES ?= 0-3
PNR_RUN = taskset -c $(PNR_CORES)
comma := ,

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
$(PNR_RUN) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(call flow_vars,$(1),$(2),$(3)) \
  -o $(abspath $(BUILD)/$(1)/flow/results/1_2_yosys.v) \
  -o $(abspath $(BUILD)/$(1)/flow/results/1_2_yosys.sdc) $(4)
endef

# write_def LEVEL STAGE NAME
define write_def
echo 'read_db $(abspath $(BUILD)/$(1)/flow/results/$(2).odb)' > $(BUILD)/$(1)/flow/write_$(3).tcl
echo 'write_def $(abspath $(BUILD)/$(1)/flow/$(3).def)' >> $(BUILD)/$(1)/flow/write_$(3).tcl
$(PNR_RUN) $(LAYPNR) -threads $(PNR_THREADS) -exit $(BUILD)/$(1)/flow/write_$(3).tcl > $(BUILD)/$(1)/flow/logs/write_$(3).log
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

# Scripts that only the finish and the views read restart from the routed
# lane, not from its floorplan.
LANE_LATE_FILES = flow/wsu_lane/views.tcl flow/wsu_lane/final_check.tcl
LANE_EARLY_FILES = $(filter-out $(LANE_LATE_FILES),$(wildcard flow/wsu_lane/*))

$(LANE_OUT)/floorplan.def: $(LANE_NETLIST) $(wildcard $(dir $(LANE_SDC))*.sdc) $(LANE_EARLY_FILES) tools/pnr_repair.tcl
	$(call run_flow,wsu_lane,$(LANE_NETLIST),$(LANE_SDC),floorplan,1_synth.* 2_* 3_* wsu_lane*)
	$(call write_def,wsu_lane,2_floorplan,floorplan)

$(LANE_OUT)/placed.def: $(LANE_OUT)/floorplan.def
	$(call run_flow,wsu_lane,$(LANE_NETLIST),$(LANE_SDC),place,3_* wsu_lane*)
	$(call write_def,wsu_lane,3_place,placed)

# CLOCK TREE, GLOBAL AND DETAILED ROUTE OF THE LANE
.PHONY: cts-lane grt-lane route-lane

cts-lane: $(LANE_OUT)/cts.def $(LANE_OUT)/reports/cts_stage.txt
grt-lane: $(LANE_OUT)/grt.def $(LANE_OUT)/reports/congestion_map.png
route-lane: $(LANE_OUT)/routed.def $(LANE_OUT)/reports/route_stage.txt

$(LANE_OUT)/cts.def: $(LANE_OUT)/placed.def
	$(call run_flow,wsu_lane,$(LANE_NETLIST),$(LANE_SDC),cts,4_* 5_* 6_*)
	$(call write_def,wsu_lane,4_cts,cts)

$(LANE_OUT)/grt.def: $(LANE_OUT)/cts.def
	$(call run_flow,wsu_lane,$(LANE_NETLIST),$(LANE_SDC),grt,5_* 6_*)
	$(call write_def,wsu_lane,5_1_grt,grt)

$(LANE_OUT)/routed.def: $(LANE_OUT)/grt.def
	$(call run_flow,wsu_lane,$(LANE_NETLIST),$(LANE_SDC),route,5_2_* 5_3_* 5_route* 6_*)
	$(call write_def,wsu_lane,5_route,routed)

# stage_report LEVEL SLOW_EXTRA FAST_EXTRA STAGE [EXTRACT]
# Both corners with propagated clocks, read after the stage's own repairs, on
# placement parasitics or, with EXTRACT, on the routed wires.
define stage_report
REPORT_SLOW_LIBS="$(call corner_libs,SS) $(2)" REPORT_FAST_LIBS="$(call corner_libs,FF) $(3)" \
  REPORT_DB=$(BUILD)/$(1)/flow/results/$(4).odb REPORT_SDC=$(BUILD)/$(1)/flow/results/$(4).sdc \
  $(if $(5),REPORT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT_SPEF=$(BUILD)/$(1)/flow/results/$(4).spef) \
  REPORT_RC=$(PLATFORM_DIR)/setRC.tcl $(PNR_RUN) $(LAYPNR) -threads $(PNR_THREADS) -exit flow/stage_report.tcl > $@.new 2>&1
mv $@.new $@
grep '^stage report' $@
endef

# congestion_map LEVEL LAYERS MACRO_LEFS [WINDOWS]
# Use per gcell from the route guides, drawn as a PNG, with the figures in a
# text file beside it.
define congestion_map
python3 flow/congestion_map.py $(BUILD)/$(1)/flow/grt.def $(BUILD)/$(1)/flow/results/route.guide $@ \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach lef,$(3),--macro-lef $(lef)) \
  --layers $(2) $(4) > $(@:.png=.txt)
cat $(@:.png=.txt)
endef

$(LANE_OUT)/reports/congestion_map.png: $(LANE_OUT)/grt.def flow/congestion_map.py
	$(call congestion_map,wsu_lane,M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6,$(PLATFORM_DIR)/lef/fakeram7_128x64.lef,--pixel-um 0.5)

$(LANE_OUT)/reports/cts_stage.txt: $(LANE_OUT)/cts.def flow/stage_report.tcl
	$(call stage_report,wsu_lane,,,4_cts)

$(LANE_OUT)/reports/route_stage.txt: $(LANE_OUT)/routed.def flow/stage_report.tcl
	$(call stage_report,wsu_lane,,,5_route,extract)

# FINISH OF THE LANE
# The stock finish stage (fill, final report with extraction, GDS merge) runs
# on the routed database, and the final DEF and GDS are copied to where
# sign-off reads them. The merge writes the time of the run into the GDS, so
# its time fields are set to zero: a rebuild then gives the same bytes, and
# the lane's whole run kept in runs/ names the GDS that a rebuild makes.
.PHONY: final-lane
final-lane: $(LANE_OUT)/final.def $(LANE_OUT)/final.gds $(LANE_OUT)/reports/final_check.txt \
  $(LANE_OUT)/reports/final_stage.txt

$(LANE_OUT)/final.def $(LANE_OUT)/final.gds &: $(LANE_OUT)/routed.def
	$(call run_flow,wsu_lane,$(LANE_NETLIST),$(LANE_SDC),finish,6_*)
	cp $(LANE_OUT)/results/6_final.gds $(LANE_OUT)/final.gds
	python3 scripts/gds_fixed_time.py $(LANE_OUT)/final.gds
	cp $(LANE_OUT)/results/6_final.def $(LANE_OUT)/final.def

$(LANE_OUT)/reports/final_check.txt: $(LANE_OUT)/final.def flow/wsu_lane/final_check.tcl
	CHECK_DB=$(LANE_OUT)/results/6_final.odb CHECK_ROUTE_REPORT=$(LANE_OUT)/reports/5_route_drc.rpt \
	  CHECK_ANTENNA_REPORT=$(LANE_OUT)/reports/final_antennas.rpt \
	  $(PNR_RUN) $(LAYPNR) -threads $(PNR_THREADS) -exit flow/wsu_lane/final_check.tcl > $@.new 2>&1
	mv $@.new $@
	grep '^final check' $@

$(LANE_OUT)/reports/final_stage.txt: $(LANE_OUT)/final.def flow/stage_report.tcl
	$(call stage_report,wsu_lane,,,6_final,extract)

# LANE VIEWS
# One corner a session, because with both loaded the fast view takes the
# slow clock-to-output and hides hold at the top. The views are written from
# the final lane with its extracted wires, where the clock pin carries the
# root buffer alone and every arc holds the routed tree's insertion.
# The kit also holds a later copy of the fast RVT SIMPLE library. The flow
# reads the earlier set, so the reports and views leave the copy out.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# lane_view CORNER NAME [LEF]
define lane_view
VIEW_LIBS="$(call corner_libs,$(1))" VIEW_DB=$(LANE_OUT)/results/6_final.odb VIEW_SDC=$(LANE_OUT)/results/views.sdc \
  VIEW_SPEF=$(LANE_OUT)/results/6_final.spef VIEW_NAME=wsu_lane_$(2) VIEW_LIBERTY=$(LANE_OUT)/results/wsu_lane_$(2).lib \
  $(if $(3),VIEW_LEF=$(3)) $(PNR_RUN) $(LAYPNR) -threads $(PNR_THREADS) -exit flow/wsu_lane/views.tcl > $(LANE_OUT)/logs/views_$(2).log 2>&1
grep '^views:' $(LANE_OUT)/logs/views_$(2).log >> $(LANE_OUT)/reports/views.txt.new
endef

$(LANE_ABSTRACT): $(LANE_OUT)/final.def flow/wsu_lane/views.tcl
	grep -v '^set_driving_cell' $(LANE_OUT)/results/6_final.sdc > $(LANE_OUT)/results/views.sdc
	rm -f $(LANE_OUT)/reports/views.txt.new
	$(call lane_view,SS,slow,$(LANE_ABSTRACT).new)
	$(call lane_view,FF,fast)
	$(call lane_view,TT,typ)
	mv $(LANE_OUT)/reports/views.txt.new $(LANE_OUT)/reports/views.txt
	mv $(LANE_ABSTRACT).new $(LANE_ABSTRACT)
	cat $(LANE_OUT)/reports/views.txt

# The route repair and the last timing steps are run again on their own from the routed database.
TOP_LATE_FILES = flow/kakisa_wsu/route_eco.tcl flow/kakisa_wsu/timing_eco.tcl flow/kakisa_wsu/port_buffers.tcl \
  flow/kakisa_wsu/scan_domains.sdc flow/kakisa_wsu/regions_cut.tcl
TOP_EARLY_FILES = $(filter-out $(TOP_LATE_FILES),$(wildcard flow/kakisa_wsu/*) $(wildcard $(dir $(TOP_SDC))*.sdc))

$(TOP_OUT)/floorplan.def: $(TOP_NETLIST) $(LANE_ABSTRACT) $(TOP_EARLY_FILES) $(wildcard flow/wsu_lane/*)
	$(call run_flow,kakisa_wsu,$(TOP_NETLIST),$(TOP_SDC),floorplan,1_synth.* 2_* 3_*)
	$(call write_def,kakisa_wsu,2_floorplan,floorplan)

$(TOP_OUT)/placed.def: $(TOP_OUT)/floorplan.def
	$(call run_flow,kakisa_wsu,$(TOP_NETLIST),$(TOP_SDC),place,3_*)
	$(call write_def,kakisa_wsu,3_place,placed)

# CLOCK TREE, GLOBAL AND DETAILED ROUTE OF THE TOP
.PHONY: cts-top grt-top route-top

cts-top: $(TOP_OUT)/cts.def $(TOP_OUT)/reports/cts_stage.txt
grt-top: $(TOP_OUT)/grt.def $(TOP_OUT)/reports/congestion_map.png
route-top: $(TOP_OUT)/routed.def $(TOP_OUT)/reports/route_stage.txt

TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE_ABSTRACT)
TOP_SLOW_VIEWS = $(TOP_MACRO_LIBS) $(LANE_OUT)/results/wsu_lane_slow.lib
TOP_FAST_VIEWS = $(TOP_MACRO_LIBS) $(LANE_OUT)/results/wsu_lane_fast.lib

# The spine lies between the lanes' inner edges, 114.90 um and 284.90 um up.
TOP_WINDOWS = --window spine:0,114.9,599.64,284.9 --window lanes_south:0,0,599.64,114.9 \
  --window lanes_north:0,284.9,599.64,399.8 --pixel-um 1.2

$(TOP_OUT)/cts.def: $(TOP_OUT)/placed.def
	$(call run_flow,kakisa_wsu,$(TOP_NETLIST),$(TOP_SDC),cts,4_* 5_* 6_*)
	$(call write_def,kakisa_wsu,4_cts,cts)

$(TOP_OUT)/grt.def: $(TOP_OUT)/cts.def
	$(call run_flow,kakisa_wsu,$(TOP_NETLIST),$(TOP_SDC),grt,5_* 6_*)
	$(call write_def,kakisa_wsu,5_1_grt,grt)

# The route stage's last database is kept as 5_3_fillcell.odb and its report
# as 5_2_route_drc.rpt, so the repair below can be run again on its own.
$(TOP_OUT)/results/5_3_fillcell.odb: $(TOP_OUT)/grt.def
	$(call run_flow,kakisa_wsu,$(TOP_NETLIST),$(TOP_SDC),route,5_2_* 5_3_* 5_route* 6_*)
	mv $(TOP_OUT)/reports/5_route_drc.rpt $(TOP_OUT)/reports/5_2_route_drc.rpt

# The timing repair on the routed database takes the platform's dont-use list
# and fill cells, as the flow does.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
TOP_FILL_CELLS = $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

# The timing repair on the routed top also buffers any input that the placement step left unbuffered
# (flow/kakisa_wsu/port_buffers.tcl) and times the hclk and tck chains' scan ports against their own
# clocks (flow/kakisa_wsu/scan_domains.sdc). The last step then mends the endpoints that the repair
# leaves within a few picoseconds of the bus ports' window by threshold-voltage swaps alone, which need no
# new wires (flow/kakisa_wsu/timing_eco.tcl). On the layout of 2588a0a's inputs sign-off read the bus
# inputs' hold 3.5 ps worse than the flow and the bus outputs' setup 6.5 ps better, and flat timing read
# that setup 5.8 ps worse: the margins cover those differences. Delay cells stay out of the list: every
# trial that inserted them left pins open beside the die's edges, or moved the slack by up to 30 ps
# once all signal nets were routed again; placed 5 or 10 um inward of the register, 3 to 6 of them still
# left 1,056 to 1,634 nets in violation, and the full route again setup -35 ps and 31 slew pins.
# Repeaters go in only before pins over the 320 ps limit itself. At 90% of it, halfway mostly lay over a
# macro, and on the tops of cb26aa2 and 038a441 the 301 and 174 buffers left 92 and 351 nets in violation;
# the full route that followed took setup from -106.2 to -208.0 ps and from +1.5 to -174.0 ps. Without
# repeaters the top of f3c2fe1 ended with 2 pins over the limit at SS (190 over 288 ps, 62 over 304 ps),
# each on a wire of about 300 um that crosses the library's macro row. A repeater now stands on a row
# clear of the macros, on the line from driver to pin.
TOP_ECO_HOLD_MARGIN ?= 2.5
TOP_ECO_SETUP_MARGIN ?= 6
TOP_ECO_DELAY_CELLS ?=
TOP_ECO_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_SL
TOP_ECO_SLEW_FRACTION ?= 1.0

$(TOP_OUT)/routed.def: $(TOP_OUT)/results/5_3_fillcell.odb flow/kakisa_wsu/route_eco.tcl tools/pnr_timing_eco.tcl \
  flow/kakisa_wsu/timing_eco.tcl flow/kakisa_wsu/port_buffers.tcl flow/kakisa_wsu/scan_domains.sdc \
  flow/kakisa_wsu/regions_cut.tcl
	rm -f $(TOP_OUT)/reports/5_4_route_eco_drc.rpt $(TOP_OUT)/reports/5_5_timing_repair_drc.rpt $(TOP_OUT)/reports/5_route_drc.rpt
	ECO_INPUT=$(TOP_OUT)/results/5_3_fillcell.odb ECO_OUTPUT=$(TOP_OUT)/results/5_4_route_eco.odb \
	  ECO_ROUTE_REPORT=$(TOP_OUT)/reports/5_2_route_drc.rpt ECO_REPORT=$(TOP_OUT)/reports/5_4_route_eco_drc.rpt \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(PNR_RUN) $(LAYPNR) -threads $(PNR_THREADS) -exit flow/kakisa_wsu/route_eco.tcl > $(TOP_OUT)/logs/5_4_route_eco.log 2>&1
	grep '^route repair' $(TOP_OUT)/logs/5_4_route_eco.log
	ECO_SLOW_LIBS="$(call corner_libs,SS) $(TOP_SLOW_VIEWS)" ECO_FAST_LIBS="$(call corner_libs,FF) $(TOP_FAST_VIEWS)" \
	  ECO_INPUT=$(TOP_OUT)/results/5_4_route_eco.odb ECO_OUTPUT=$(TOP_OUT)/results/5_5_timing_repair.odb \
	  ECO_SDC=$(TOP_OUT)/results/5_route.sdc ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  ECO_DONT_USE="$(TOP_DONT_USE)" ECO_FILL_CELLS="$(TOP_FILL_CELLS)" ECO_REPORT=$(TOP_OUT)/reports/5_5_timing_repair_drc.rpt \
	  ECO_EXTRA_SDC=flow/kakisa_wsu/scan_domains.sdc ECO_PRE_TCL=flow/kakisa_wsu/port_buffers.tcl ECO_INWARD_UM=8 \
	  $(PNR_RUN) $(LAYPNR) -threads $(PNR_THREADS) -exit tools/pnr_timing_eco.tcl > $(TOP_OUT)/logs/5_5_timing_eco.log 2>&1
	grep '^timing repair' $(TOP_OUT)/logs/5_5_timing_eco.log
	mkdir -p $(TOP_OUT)/eco
	ECO_SLOW_LIBS="$(call corner_libs,SS) $(TOP_SLOW_VIEWS)" ECO_FAST_LIBS="$(call corner_libs,FF) $(TOP_FAST_VIEWS)" \
	  ECO_INPUT=$(TOP_OUT)/results/5_5_timing_repair.odb ECO_OUTPUT=$(TOP_OUT)/results/5_route.odb \
	  ECO_SDC=$(TOP_OUT)/results/5_route.sdc ECO_EXTRA_SDC=flow/kakisa_wsu/scan_domains.sdc \
	  ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_WORK=$(TOP_OUT)/eco \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_DELAY_CELLS="$(TOP_ECO_DELAY_CELLS)" \
	  ECO_ROUNDS=1 ECO_POST_TCL=flow/kakisa_wsu/regions_cut.tcl ECO_DELAY_INWARD_UM=0 \
	  ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) ECO_SLEW_FRACTION=$(TOP_ECO_SLEW_FRACTION) ECO_SLEW_LIMIT=320 \
	  ECO_FILL_CELLS="$(TOP_FILL_CELLS)" ECO_INPUT_REPORT=$(TOP_OUT)/reports/5_5_timing_repair_drc.rpt \
	  ECO_REPORT=$(TOP_OUT)/reports/5_route_drc.rpt MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(PNR_RUN) $(LAYPNR) -threads $(PNR_THREADS) -exit flow/kakisa_wsu/timing_eco.tcl > $(TOP_OUT)/logs/5_6_timing_eco.log 2>&1
	grep '^timing eco' $(TOP_OUT)/logs/5_6_timing_eco.log | grep -v -e ' edits for ' -e ' cells sized for '
	$(call write_def,kakisa_wsu,5_route,routed)

$(TOP_OUT)/reports/cts_stage.txt: $(TOP_OUT)/cts.def flow/stage_report.tcl
	$(call stage_report,kakisa_wsu,$(TOP_SLOW_VIEWS),$(TOP_FAST_VIEWS),4_cts)

$(TOP_OUT)/reports/congestion_map.png: $(TOP_OUT)/grt.def flow/congestion_map.py
	$(call congestion_map,kakisa_wsu,M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6$(comma)M7,$(TOP_MACRO_LEFS),$(TOP_WINDOWS))

$(TOP_OUT)/reports/route_stage.txt: $(TOP_OUT)/routed.def flow/stage_report.tcl
	$(call stage_report,kakisa_wsu,$(TOP_SLOW_VIEWS),$(TOP_FAST_VIEWS),5_route,extract)

# FINISH OF THE TOP
# As for the lane, with the lane's final GDS merged in by the top's settings.
.PHONY: final-top
final-top: $(TOP_OUT)/final.def $(TOP_OUT)/final.gds $(TOP_OUT)/reports/final_check.txt \
  $(TOP_OUT)/reports/final_stage.txt

$(TOP_OUT)/final.def $(TOP_OUT)/final.gds &: $(TOP_OUT)/routed.def $(LANE_OUT)/final.gds
	$(call run_flow,kakisa_wsu,$(TOP_NETLIST),$(TOP_SDC),finish,6_*)
	cp $(TOP_OUT)/results/6_final.gds $(TOP_OUT)/final.gds
	python3 scripts/gds_fixed_time.py $(TOP_OUT)/final.gds
	cp $(TOP_OUT)/results/6_final.def $(TOP_OUT)/final.def

$(TOP_OUT)/reports/final_check.txt: $(TOP_OUT)/final.def flow/wsu_lane/final_check.tcl
	CHECK_DB=$(TOP_OUT)/results/6_final.odb CHECK_ROUTE_REPORT=$(TOP_OUT)/reports/5_route_drc.rpt \
	  CHECK_ANTENNA_REPORT=$(TOP_OUT)/reports/final_antennas.rpt \
	  $(PNR_RUN) $(LAYPNR) -threads $(PNR_THREADS) -exit flow/wsu_lane/final_check.tcl > $@.new 2>&1
	mv $@.new $@
	grep '^final check' $@

$(TOP_OUT)/reports/final_stage.txt: $(TOP_OUT)/final.def flow/stage_report.tcl
	$(call stage_report,kakisa_wsu,$(TOP_SLOW_VIEWS),$(TOP_FAST_VIEWS),6_final,extract)

# FLOORPLAN AND SCAN CHECK
# The check reads only the placed DEF, the level's settings and LEF views.
.PHONY: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_OUT)/placed.def
	python3 scripts/check_floorplan.py wsu_lane $(LANE_OUT)/placed.def

check-floorplan-top: $(TOP_OUT)/placed.def
	python3 scripts/check_floorplan.py kakisa_wsu $(TOP_OUT)/placed.def --lef $(LANE_ABSTRACT)

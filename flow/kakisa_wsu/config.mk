TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT := $(abspath $(TOP_FLOW)/../..)
export LANE_FLOW = $(abspath $(TOP_FLOW)/../wsu_lane)
LANE_VIEWS ?= $(PROJECT)/build/wsu_lane/flow/results

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = kakisa_wsu
export DESIGN_NICKNAME = kakisa_wsu
export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/kakisa_wsu/synth/kakisa_wsu.v
export SDC_FILE ?= $(PROJECT)/constraints/kakisa_wsu/flow.sdc
export FLOW_CONSTRAINTS = $(SDC_FILE)

# LIBRARIES AND CORNERS
# The lanes come in as hardened blocks, with one timing view per corner.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(LANE_VIEWS)/wsu_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/wsu_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/wsu_lane_fast.lib

# FLOORPLAN
# Die from doc/spec/floorplan.rst: two lanes and the 10 um channel across,
# two lanes and the 170 um spine up, 0.96 um to every edge. The core is
# the whole die, so the lanes lie inside it and rows are cut around them.
export DIE_AREA = 0 0 599.640 399.800
export CORE_AREA = 0 0 599.640 399.800
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# MACROS AND KEEP-OUTS
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
# Cells may come up to the rows halo: the placer's default 10 um halo left
# the bands above and below the library almost empty.
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# POWER GRID
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# PLACEMENT
# The flow's own port buffering stays off: a capture pin lies 1 um from its
# lane pin, with no rows between them, so a port buffer would be placed in the
# spine and the wire would run there and back. The resize hook buffers every
# other port that meets top logic.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/bus_regions.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize_pre.tcl
# The spine has room to spare, and a lower density spreads the cells around
# the library, where the route is most crowded.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/place_repair.tcl

# REPAIR MARGINS
# On placement estimates the top met setup after its tree (-0.2 ps) and
# missed by 338.6 ps once routed: the spine's long wires run round the
# library and are repeated by small buffers whose slews reach the library's
# limit. The repairs before routing keep a margin for that, and the slew
# repair works to 60% of the limit, so long wires get more repeaters.
export SETUP_SLACK_MARGIN ?= 120
export SLEW_MARGIN ?= 40

# SCAN
# Top chains 0 to 23 are stitched here. The lane chains reach their own top
# pins through the RTL.
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl
export SCAN_CHAIN_COUNT = 28
export SCAN_MAX_LENGTH = 600
export SCAN_ORDER = nearest
export SCAN_NEIGHBOURS = 8
export SCAN_ORDER_ROUNDS = 10
export SCAN_DOMAINS = clk hclk tck
export SCAN_END_LOCKUP = 0
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_LOCKUP_CELL_FALLING = DHLx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_SYNC_FIRST_STAGE = *stage1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_CLOCKS = clk hclk tck
export SCAN_HOLD_PINS = test_mode=1 rst_n=1 hresetn=1 trst_n=0
export SCAN_HANDOFF_DIR ?= $(PROJECT)/build/kakisa_wsu/flow

# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
# Useful skew: registers fed from across the library are clocked later, by
# steps of one buffer, as far as their outputs allow.
export USEFUL_SKEW_REGISTERS = u_library.g_buffer*.data* u_library.u_host.read_data*
export USEFUL_SKEW_BUFFER = BUFx2_ASAP7_75t_R
export USEFUL_SKEW_STEP = 30
export USEFUL_SKEW_MAX = 120
export USEFUL_SKEW_OUT_MARGIN = 100
# Registers on the core clock's port paths follow the registers' mean by one step.
export USEFUL_SKEW_PORT_INPUTS = sbus_in_* lane*_cap_valid lane*_cap_data* slot_strobe slot_index*
export USEFUL_SKEW_PORT_OUTPUTS = sbus_out_* lane*_cap_ready
export USEFUL_SKEW_PORT_FANOUT = 8
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_TRUNK_STAGES = 4
export SKIP_CTS_REPAIR_TIMING = 1
# SRAMs are clocked slightly ahead of the registers to save hold buffers
# at their inputs.
export SRAM_CLOCK_LEAD = 20
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# The spine cannot yet carry the top's wires. The route is allowed to end with
# overflow so that its guides and congestion map are written, and the repair
# on its parasitics is skipped until it fits.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_post.tcl

# FINISH
# The lanes' layout comes from the lane's own final GDS.
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report_pre.tcl

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR     := $(PROJECT_ROOT)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = toyon_tld
export DESIGN_NICKNAME = toyon_tld

# SOURCES
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_TOP_PARAMS = D 4
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The slow corner serves until the clock tree is built. The first Vt named
# gives the flops, ties and clock buffers. Synthesis runs without the stock
# adder map and without its own ABC pass, because both gave slower logic at
# this size; the flow's ABC pass then maps for delay.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_arrays.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_check.tcl
export MACRO_ROWS_HALO_X    = 0.54
export MACRO_ROWS_HALO_Y    = 0.54

# PLACEMENT
# The stock global placement step forces a centred start, so its placement
# is skipped and place.tcl places from the region guides instead.
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS  = -skip_initial_place -skip_nesterov_place
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/supplies.tcl
export SKIP_REPORT_METRICS    = 1

# CORNERS
# From here on the flow times and repairs both corners: the slow one for
# setup and the fast one for hold, each with the register file's typical
# view. Synthesis keeps its single slow corner above.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# clock.tcl places the core clock trunk and names the nets that get a tree.
# Timing repair after the tree runs in clock_timing.tcl, once the SDC has
# been read again with the tree built, so that the port delays count from
# the registers' mean clock arrival.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_timing.tcl
export FLOW_SDC               = $(SDC_FILE)
# Clock buffers are SLVT: LVT ones put the slowest region's leaves past
# the 350 ps insertion limit.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# ROUTING
# route.tcl sets the routing layers (signals M2 to M7, clocks M4 to M7),
# which detailed routing reads from the database, and route_check.tcl
# holds back detailed routing while timing is still far off.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_check.tcl
export DETAILED_ROUTE_ARGS   = -verbose 1 -drc_report_iter_step 5
# Slews after extraction came out up to 5% above the 320 ps limit on nets
# that global-route repair had passed, so repair keeps a margin.
export SLEW_MARGIN           = 10

# FINISH
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/finish.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/finish_report.tcl

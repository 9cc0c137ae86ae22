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

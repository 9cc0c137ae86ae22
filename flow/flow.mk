# PHYSICAL FLOW
# ORFS runs from its own tree and builds under build/flow. The platform
# assigns DONT_USE_CELLS itself, so the list goes on the command line, with
# DFFHQx4 barred because it has no scan twin.
BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    := $(abspath $(BUILD)/flow)
FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/toyon_tld/base
FLOW_REPORTS  := $(FLOW_BUILD)/reports/asap7/toyon_tld/base
FLOW_RTL      ?= $(sort $(wildcard rtl/*.sv))
FLOW_CORES    ?= 4
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	VERILOG_FILES="$(abspath $(FLOW_RTL))"

# Runs a script of ours in the flow's environment
FLOW_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

FLOOR_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/scan_flops.tcl flow/pins.tcl \
	flow/macros.tcl flow/blockages.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_SCRIPTS := flow/place.tcl flow/regions.tcl flow/scan_chains.tcl flow/supplies.tcl

# STAGES
.PHONY: synth floorplan place
synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb

$(FLOW_BUILD)/synth.odb: $(FLOW_RTL) constraints/func.sdc flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	$(call FLOW_RUN,scripts/report_synth.tcl)
	cp $(FLOW_RESULTS)/1_synth.odb $@

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOOR_SCRIPTS)
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/placed.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

# REPORTS
# Timing at the slow corner with placement parasitics, the decode enable
# paths, region guides, Vt mix, a trial global route, and run times.
.PHONY: place-report
place-report: $(FLOW_BUILD)/placed.odb
	$(call FLOW_RUN,scripts/report_place.tcl)
	$(ORFS) elapsed

# CHECKS
# The placed database against the mode constraints, the macro rules and
# the supply nets; any failure stops make.
.PHONY: place-check
place-check: $(FLOW_BUILD)/placed.odb
	$(call FLOW_RUN,scripts/check_place.tcl) CHECK_MODE=func
	$(call FLOW_RUN,scripts/check_place.tcl) CHECK_MODE=shift

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	rm -f $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.sdc

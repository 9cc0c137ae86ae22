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
FLOW_CORES    := 8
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
CLOCK_SCRIPTS := flow/setup.tcl flow/clock.tcl flow/clock_timing.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/route_check.tcl
FINISH_SCRIPTS := flow/finish.tcl flow/finish_report.tcl

# STAGES
.PHONY: synth floorplan place cts route final gds
synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/routed.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/synth.odb: $(FLOW_RTL) constraints/func.sdc flow/config.mk flow/synth_arrays.tcl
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

# Shift-mode hold is repaired after the tree, after the shift clock
# balance, each in a session of its own on the database that routing then
# reads. The first margin is the functional repair's, because the port
# paths and chain hops are timed alike in both modes: with 20 ps a run put
# 3,810 buffers there and global routing then overflowed at the flit B
# pins. The gated margin applies with scan_en free, and the APB and
# timestamp registers carry the west margin on top of both
# (flow/shift_hold.tcl).
SHIFT_HOLD_MARGIN       := 15
SHIFT_GATED_HOLD_MARGIN := 10
SHIFT_WEST_HOLD_MARGIN  := 20
SHIFT_SDC               := $(FLOW_BUILD)/shift_flow.sdc

# The shift constraints without the case analysis of scan_en, for the
# flow's shift sessions (flow/clock_balance.tcl)
$(SHIFT_SDC): constraints/shift.sdc
	mkdir -p $(dir $@)
	sed '/^set_case_analysis 1 \[get_ports scan_en\]$$/d' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 1

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/placed.odb $(CLOCK_SCRIPTS) flow/clock_balance.tcl flow/shift_hold.tcl flow/shift_domains.tcl $(SHIFT_SDC)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(call FLOW_RUN,flow/clock_balance.tcl) SHIFT_ODB=$(FLOW_RESULTS)/4_cts.odb \
	  SHIFT_OUTPUT=$(FLOW_RESULTS)/4_cts.odb SHIFT_SDC=$(SHIFT_SDC)
	$(call FLOW_RUN,flow/shift_hold.tcl) SHIFT_ODB=$(FLOW_RESULTS)/4_cts.odb \
	  SHIFT_OUTPUT=$(FLOW_RESULTS)/4_cts.odb SHIFT_SDC=$(SHIFT_SDC) \
	  SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) SHIFT_GATED_HOLD_MARGIN=$(SHIFT_GATED_HOLD_MARGIN) \
	  SHIFT_WEST_HOLD_MARGIN=$(SHIFT_WEST_HOLD_MARGIN) SHIFT_BUFFERS=$(FLOW_BUILD)/shift_hold_buffers.txt
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_BUILD)/cts.sdc
	cp $(FLOW_RESULTS)/4_cts.odb $@

# Global routing stops the stage on any overflow, and route_check.tcl
# stops it before detailed routing while timing is still far off.
$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/cts.odb $(ROUTE_SCRIPTS)
	$(ORFS) clean_route
	$(ORFS) do-route
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_BUILD)/routed.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# The final report runs its timing summary, which the earlier stages skip
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/routed.odb $(FINISH_SCRIPTS)
	$(ORFS) do-finish SKIP_REPORT_METRICS=0
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_BUILD)/final.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_BUILD)/final.spef
	cp $(FLOW_RESULTS)/6_final.odb $@

# ECO ROUND
# Timing repair on the final database with its extracted parasitics, then
# incremental routing of the touched nets only; writes eco.odb, which is
# the database that is streamed and signed off.
RCX_RULES_FILE := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: eco
eco: $(FLOW_BUILD)/eco.odb

# A round that stops on DRT-1231 names the cell in the clear file, and is
# run again with that cell's nets cleared; it fails when no cell was added.
ECO_CLEAR_FILE := $(FLOW_BUILD)/eco_clear.txt

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/final.odb flow/eco.tcl
	rm -f $(ECO_CLEAR_FILE) $@
	touch $(ECO_CLEAR_FILE)
	for attempt in 1 2 3 4 5; do \
	  cleared=$$(wc -l < $(ECO_CLEAR_FILE)); \
	  $(call FLOW_RUN,flow/eco.tcl) ECO_ODB=$(FLOW_BUILD)/final.odb ECO_SDC=$(FLOW_BUILD)/final.sdc \
	    ECO_SPEF=$(FLOW_BUILD)/final.spef ECO_OUTPUT=$@ ECO_CLEAR_FILE=$(ECO_CLEAR_FILE) && exit 0; \
	  test $$(wc -l < $(ECO_CLEAR_FILE)) -gt $$cleared || exit 1; \
	done; exit 1

# Extraction of the ECO database with the platform's rules, as the finish
# stage does for final.odb
$(FLOW_BUILD)/eco.spef: $(FLOW_BUILD)/eco.odb
	rm -f $@.partial
	echo 'read_db $<; define_process_corner -ext_model_index 0 X;' \
	  'extract_parasitics -ext_model_file $(RCX_RULES_FILE); write_spef $@.partial' \
	  | openroad -no_init -exit > $(basename $@)_spef.log 2>&1
	grep -q '^\*D_NET' $@.partial
	mv $@.partial $@

# The stream reads the flow's final DEF, which is written from the ECO
# database first.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/eco.odb
	echo 'read_db $<; write_def $(FLOW_RESULTS)/6_final.def' | openroad -no_init -exit > $(FLOW_BUILD)/eco_def.log 2>&1
	$(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

# REPORTS
# Timing at the slow corner with placement parasitics, the decode enable
# paths, region guides, Vt mix, a trial global route, and run times.
.PHONY: place-report
place-report: $(FLOW_BUILD)/placed.odb
	$(call FLOW_RUN,scripts/report_place.tcl)
	$(ORFS) elapsed

# Trunk arrival at the regional gates, insertion delay and skew over the
# flops and register file clock pins, and the gated share, from the tree
# onwards; fails on a missed target. The final report reads the streamed
# ECO database with its extraction. The bad inputs are copies of the tree,
# one with the control branch buffer moved to the far corner of the core,
# one with a cache read port gate swapped for an x1 gate.
.PHONY: clock-report clock-report-final clock-report-fault
clock-report: $(FLOW_BUILD)/cts.odb
	$(call FLOW_RUN,scripts/report_clock.tcl) CLOCK_ODB=$(FLOW_BUILD)/cts.odb

clock-report-final: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.spef
	$(call FLOW_RUN,scripts/report_clock.tcl) CLOCK_ODB=$(FLOW_BUILD)/eco.odb CLOCK_SPEF=$(FLOW_BUILD)/eco.spef

clock-report-fault: $(FLOW_BUILD)/cts.odb
	mkdir -p $(FLOW_BUILD)/faults
	rm -f $(FLOW_BUILD)/faults/trunk_moved.odb
	echo 'read_db $(FLOW_BUILD)/cts.odb; set inst [[ord::get_db_block] findInst clock_branch_control_buffer];' \
	  '$$inst setPlacementStatus PLACED; $$inst setLocation 190000 5000;' \
	  'puts "moved [$$inst getName]"; write_db $(FLOW_BUILD)/faults/trunk_moved.odb' \
	  | openroad -no_init -exit > $(FLOW_BUILD)/faults/trunk_moved.log 2>&1
	grep '^moved clock_branch_control_buffer' $(FLOW_BUILD)/faults/trunk_moved.log
	! $(call FLOW_RUN,scripts/report_clock.tcl) CLOCK_ODB=$(FLOW_BUILD)/faults/trunk_moved.odb \
	  > $(FLOW_BUILD)/faults/report_clock.log 2>&1
	grep '^FAIL trunk_window_slow' $(FLOW_BUILD)/faults/report_clock.log
	rm -f $(FLOW_BUILD)/faults/port_gate_weak.odb
	FAULT_ODB=$(FLOW_BUILD)/cts.odb FAULT_OUTPUT=$(FLOW_BUILD)/faults/port_gate_weak.odb \
	  openroad -no_init -exit scripts/register_file_fault.tcl > $(FLOW_BUILD)/faults/port_gate_weak.log 2>&1
	grep '^swapped .* to ICGx1_ASAP7_75t_R' $(FLOW_BUILD)/faults/port_gate_weak.log
	! $(call FLOW_RUN,scripts/report_clock.tcl) CLOCK_ODB=$(FLOW_BUILD)/faults/port_gate_weak.odb \
	  > $(FLOW_BUILD)/faults/report_clock_port_gate.log 2>&1
	grep '^FAIL register_files_slow' $(FLOW_BUILD)/faults/report_clock_port_gate.log
	grep '^FAIL register_files_fast' $(FLOW_BUILD)/faults/report_clock_port_gate.log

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

# ECO 1: COUNTER FREEZE
# The patches apply to a copy of the frozen sources under build/eco1/src,
# which is synthesized with the frozen flow's settings. eco1.tcl then edits
# the frozen flow's routed database (eco.odb after its ECO round), and the
# result is streamed from a flow tree of its own.
ECO1_BUILD   := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_FLOW    := $(abspath $(ECO1_BUILD)/flow)
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/toyon_tld/base
ECO1_REPORTS := $(ECO1_FLOW)/reports/asap7/toyon_tld/base
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_CONFIG  := signoff/toyon_tld_eco1.toml
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

ECO1_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ECO1_FLOW) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-bench eco1-signoff
eco1-src: $(ECO1_SRC)/.applied
eco1-synth: $(ECO1_FLOW)/synth.v
eco1: $(ECO1_FLOW)/eco1.odb
eco1-gds: $(ECO1_FLOW)/final.gds

# PATCHED SOURCES
# design.json of the copy names the copy's files, so the sign-off command
# reads the patched RTL, bench and model from the project's root.
$(ECO1_SRC)/.applied: $(ECO1_PATCHES) $(FLOW_RTL) $(wildcard tb/*.sv model/*.sv) design.json
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The frozen flow's synthesis, with the copy's RTL and a build of its own
$(ECO1_FLOW)/synth.v: $(ECO1_SRC)/.applied constraints/func.sdc flow/config.mk flow/synth_arrays.tcl
	$(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) FLOW_RTL="$$(ls $(ECO1_SRC)/rtl/*.sv | tr '\n' ' ')" \
	  $(ECO1_FLOW)/synth.odb

# PATCH TABLE
# The changed registers of u_control and their cones, read from the frozen
# and the patched netlists
ECO1_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef
ECO1_LIBS := $(PLATFORM_DIR)/lib/NLDM/*_SS_*.lib*

$(ECO1_BUILD)/patch.tsv: $(FLOW_BUILD)/synth.v $(ECO1_FLOW)/synth.v eco/cone_copy.py
	yosys -q -p "read_verilog $(FLOW_BUILD)/synth.v; write_json $(ECO1_BUILD)/frozen.json"
	yosys -q -p "read_verilog $(ECO1_FLOW)/synth.v; write_json $(ECO1_BUILD)/patched.json"
	$(PYTHON_EXE) eco/cone_copy.py --old $(ECO1_BUILD)/frozen.json --new $(ECO1_BUILD)/patched.json \
	  --instance u_control --lef $(ECO1_LEFS) --lib $(ECO1_LIBS) --out $@ | tee $(ECO1_BUILD)/patch.log

# ECO STAGE
# The patch on the frozen flow's routed database, with its extraction and
# functional SDC, then a shift hold round on the patched database with its
# own extraction and the shift SDC of the frozen flow's shift sessions.
ECO1_SHIFT_HOLD_MARGIN := 5

# A session that stops on DRT-1231 writes the pin to its clear file and is
# run again; it fails when no pin was added. Before routing, each session
# clears the net of every named pin and of the same pin on every cell of
# that pin's master in its column (eco/route_clear.tcl). The first session
# starts from eco/eco1_clear.txt, which names three D pins of u_ts_sync
# (group_suffix[35], group_suffix[38] and timestamp[41]); the shift session
# starts from an empty file.
ECO1_CLEAR := $(ECO1_FLOW)/eco1_clear.txt
ECO1_SHIFT_CLEAR := $(ECO1_FLOW)/eco1_shift_clear.txt

$(ECO1_FLOW)/eco1_patched.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.spef $(FLOW_BUILD)/final.sdc \
		$(ECO1_BUILD)/patch.tsv eco/eco1.tcl eco/route_clear.tcl eco/eco1_clear.txt flow/route.tcl
	rm -f $@ $(ECO1_CLEAR)
	mkdir -p $(ECO1_REPORTS)
	cp eco/eco1_clear.txt $(ECO1_CLEAR)
	for attempt in 1 2 3 4 5; do \
	  cleared=$$(wc -l < $(ECO1_CLEAR)); \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1.tcl) RUN_LOG_NAME_STEM=eco1 \
	    ECO_START=$(FLOW_BUILD)/eco.odb ECO_SDC=$(FLOW_BUILD)/final.sdc ECO_SPEF=$(FLOW_BUILD)/eco.spef \
	    ECO_TABLE=$(abspath $(ECO1_BUILD)/patch.tsv) ECO_SCAN_IN=$(FLOW_REPORTS)/scan_chains.txt \
	    ECO_SCAN_OUT=$(ECO1_REPORTS)/scan_chains.txt ECO_CELLS=$(ECO1_REPORTS)/eco1_cells.txt \
	    ECO_CLEAR_FILE=$(ECO1_CLEAR) ECO_OUTPUT=$@.partial && mv $@.partial $@ && exit 0; \
	  test $$(wc -l < $(ECO1_CLEAR)) -gt $$cleared || exit 1; \
	done; exit 1

$(ECO1_FLOW)/eco1.odb: $(ECO1_FLOW)/eco1_patched.odb $(ECO1_FLOW)/eco1_patched.spef $(SHIFT_SDC) \
		eco/eco1_shift.tcl eco/route_clear.tcl flow/route.tcl
	rm -f $@ $(ECO1_SHIFT_CLEAR)
	touch $(ECO1_SHIFT_CLEAR)
	for attempt in 1 2 3 4 5; do \
	  cleared=$$(wc -l < $(ECO1_SHIFT_CLEAR)); \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1_shift.tcl) RUN_LOG_NAME_STEM=eco1_shift \
	    ECO_START=$(ECO1_FLOW)/eco1_patched.odb ECO_SDC=$(SHIFT_SDC) ECO_SPEF=$(ECO1_FLOW)/eco1_patched.spef \
	    ECO_SHIFT_HOLD_MARGIN=$(ECO1_SHIFT_HOLD_MARGIN) ECO_CELLS=$(ECO1_REPORTS)/eco1_shift_cells.txt \
	    ECO_CLEAR_FILE=$(ECO1_SHIFT_CLEAR) ECO_OUTPUT=$@.partial && mv $@.partial $@ && exit 0; \
	  test $$(wc -l < $(ECO1_SHIFT_CLEAR)) -gt $$cleared || exit 1; \
	done; exit 1

# Extraction with the platform's rules, as for the frozen ECO database
$(ECO1_FLOW)/%.spef: $(ECO1_FLOW)/%.odb
	rm -f $@.partial
	echo 'read_db $<; define_process_corner -ext_model_index 0 X;' \
	  'extract_parasitics -ext_model_file $(RCX_RULES_FILE); write_spef $@.partial' \
	  | openroad -no_init -exit > $(basename $@)_spef.log 2>&1
	grep -q '^\*D_NET' $@.partial
	mv $@.partial $@

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/eco1.odb
	mkdir -p $(ECO1_RESULTS)
	echo 'read_db $<; write_def $(ECO1_RESULTS)/6_final.def' | openroad -no_init -exit > $(ECO1_FLOW)/eco1_def.log 2>&1
	$(ECO1_ORFS) do-gds
	cp $(ECO1_RESULTS)/6_final.gds $@

# SIGN-OFF OF THE ECO
eco1-bench: $(ECO1_SRC)/.applied
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1_bench

# CHECKS OF OUR OWN ON THE ECO
# The frozen design's checks, pointed at the ECO's netlist, database, chain
# file and extraction. Every part runs, and any failure fails the target.
ECO1_OWN := OWN_ODB=$(ECO1_FLOW)/eco1.odb SCAN_REPORT=$(ECO1_REPORTS)/scan_chains.txt \
	OWN_DIR=$(abspath $(ECO1_BUILD)/own)
ECO1_REPORT_DIR := $(abspath $(ECO1_BUILD)/reports)

.PHONY: eco1-own
eco1-own: $(ECO1_FLOW)/eco1.odb $(ECO1_FLOW)/eco1.spef $(ECO1_FLOW)/final.gds
	status=0; \
	$(MAKE) --no-print-directory $(abspath $(ECO1_BUILD)/own)/cells.v $(ECO1_OWN) || status=1; \
	scripts/xcheck.sh $(abspath $(ECO1_BUILD)/own)/xcheck $(ECO1_FLOW)/synth.v \
	  $(abspath $(ECO1_BUILD)/own)/cells.v || status=1; \
	$(MAKE) --no-print-directory vt-check $(ECO1_OWN) || status=1; \
	$(MAKE) --no-print-directory scan-shift $(ECO1_OWN) || status=1; \
	$(ECO1_ORFS) run RUN_SCRIPT=$(abspath scripts/report_clock.tcl) RUN_LOG_NAME_STEM=report_clock \
	  CLOCK_ODB=$(ECO1_FLOW)/eco1.odb CLOCK_SPEF=$(ECO1_FLOW)/eco1.spef || status=1; \
	$(MAKE) --no-print-directory trunk-report TRUNK_ODB=$(ECO1_FLOW)/eco1.odb TRUNK_SPEF=$(ECO1_FLOW)/eco1.spef \
	  TRUNK_REPORT=$(ECO1_REPORT_DIR)/trunk.txt || status=1; \
	mkdir -p $(ECO1_REPORT_DIR); \
	ODB=$(ECO1_FLOW)/eco1.odb FLOORPLAN_ODB=$(FLOW_BUILD)/floorplan.odb FLOW_CONFIG=$(abspath flow/config.mk) \
	  STAGE=placed CHECKS_DIR=$(ECO1_REPORT_DIR) openroad -exit -no_init $(abspath scripts/check_floorplan.tcl) \
	  > $(ECO1_REPORT_DIR)/floorplan.log 2>&1 || status=1; \
	cat $(ECO1_REPORT_DIR)/floorplan.log; \
	$(MAKE) --no-print-directory eco1-floorplan-fault eco1-layers eco1-layers-fault || status=1; \
	exit $$status

# Wiring by layer of the nets on the ECO's cells, for the integration
# notes. The bad input is a copy of the database with one such net's wires
# taken off, which must fail.
ECO1_CELL_LISTS := $(ECO1_REPORTS)/eco1_cells.txt $(ECO1_REPORTS)/eco1_shift_cells.txt

.PHONY: eco1-layers eco1-layers-fault
eco1-layers: $(ECO1_FLOW)/eco1.odb
	mkdir -p $(ECO1_REPORT_DIR)
	ECO_ODB=$(ECO1_FLOW)/eco1.odb ECO_CELLS="$(ECO1_CELL_LISTS)" \
	  openroad -exit -no_init -no_splash scripts/report_eco_layers.tcl > $(ECO1_REPORT_DIR)/layers.log 2>&1; \
	status=$$?; grep -E '^(ECO|layer|vias|PASS|FAIL)' $(ECO1_REPORT_DIR)/layers.log; exit $$status

eco1-layers-fault: $(ECO1_FLOW)/eco1.odb
	mkdir -p $(ECO1_REPORT_DIR)
	echo 'read_db $(ECO1_FLOW)/eco1.odb; set net [[ord::get_db_block] findNet u_control/eco1_net1];' \
	  'odb::dbWire_destroy [$$net getWire]; puts "unrouted [$$net getName]";' \
	  'write_db $(ECO1_REPORT_DIR)/unrouted.odb' | openroad -no_init -exit > $(ECO1_REPORT_DIR)/unrouted.log 2>&1
	grep '^unrouted u_control/eco1_net1' $(ECO1_REPORT_DIR)/unrouted.log
	! ECO_ODB=$(ECO1_REPORT_DIR)/unrouted.odb ECO_CELLS="$(ECO1_CELL_LISTS)" \
	  openroad -exit -no_init -no_splash scripts/report_eco_layers.tcl > $(ECO1_REPORT_DIR)/layers_fault.log 2>&1
	grep '^FAIL eco_layers' $(ECO1_REPORT_DIR)/layers_fault.log

# VIEWS OF THE ECO
# The frozen design's hand-off set and its check, from the ECO's database
ECO1_VIEWS := VIEWS_DIR=$(abspath $(ECO1_BUILD)/views) VIEWS_ODB=$(ECO1_FLOW)/eco1.odb \
	VIEWS_GDS=$(ECO1_FLOW)/final.gds

.PHONY: eco1-views
eco1-views: $(ECO1_FLOW)/eco1.odb $(ECO1_FLOW)/final.gds
	$(MAKE) --no-print-directory views views-check views-check-faults $(ECO1_VIEWS)

# WHOLE SIGN-OFF OF THE ECO
# The sign-off command on the ECO's configuration, beside the checks of our
# own, the views and the layout picture of the ECO.
ECO1_SIGNOFF_LOG := $(BUILD)/signoff/toyon_tld_eco1.log

eco1-signoff: $(ECO1_FLOW)/final.gds $(ECO1_FLOW)/eco1.spef
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(ECO1_CONFIG) --record --out $(BUILD)/signoff/toyon_tld_eco1 > $(ECO1_SIGNOFF_LOG) 2>&1 & \
	signoff_pid=$$!; \
	$(MAKE) --no-print-directory eco1-own || status=1; \
	$(MAKE) --no-print-directory eco1-views || status=1; \
	mkdir -p runs/eco1; \
	$(MAKE) --no-print-directory layout-picture PICTURE_GDS=$(ECO1_FLOW)/final.gds \
	  PICTURE_DIR=$(abspath $(ECO1_BUILD)/pictures) PICTURE_OUT=runs/eco1 || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(ECO1_SIGNOFF_LOG); \
	exit $$status

# The patched database's extraction is an input of the shift round only
.SECONDARY: $(ECO1_FLOW)/eco1_patched.spef

# The floorplan and scan target check reads a routed database's wires too:
# a copy of the ECO's database with one signal net wired on M8 must fail.
.PHONY: eco1-floorplan-fault
eco1-floorplan-fault: $(ECO1_FLOW)/eco1.odb
	mkdir -p $(ECO1_REPORT_DIR)
	mkdir -p $(ECO1_REPORT_DIR)/fault
	rm -f $(ECO1_REPORT_DIR)/wire_m8.odb
	FAULT_ODB=$(ECO1_FLOW)/eco1.odb FAULT_NET=u_control/eco1_net1 FAULT_OUTPUT=$(ECO1_REPORT_DIR)/wire_m8.odb \
	  openroad -exit -no_init -no_splash scripts/routed_wire_fault.tcl > $(ECO1_REPORT_DIR)/wire_m8.log 2>&1
	grep '^wired u_control/eco1_net1 on M8' $(ECO1_REPORT_DIR)/wire_m8.log
	! ODB=$(ECO1_REPORT_DIR)/wire_m8.odb FLOORPLAN_ODB=$(FLOW_BUILD)/floorplan.odb FLOW_CONFIG=$(abspath flow/config.mk) \
	  STAGE=placed CHECKS_DIR=$(ECO1_REPORT_DIR)/fault openroad -exit -no_init $(abspath scripts/check_floorplan.tcl) \
	  > $(ECO1_REPORT_DIR)/floorplan_wire_m8.log 2>&1
	grep '^FAIL routing_m8_m9 .*eco1_net1 on M8' $(ECO1_REPORT_DIR)/floorplan_wire_m8.log

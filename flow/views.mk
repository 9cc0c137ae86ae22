# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS and FF, netlists, SPEF and the mode SDC, all from
# the routed database of record and its stream. VIEWS_ODB and VIEWS_GDS can
# name copies, so that views are tried while the flow runs elsewhere.
VIEWS_DIR        ?= $(abspath $(BUILD)/views)
VIEWS_WORK       ?= $(VIEWS_DIR)_work
VIEWS_ODB        ?= $(FLOW_BUILD)/eco.odb
VIEWS_GDS        ?= $(FLOW_BUILD)/final.gds
VIEWS_PARASITICS ?= extracted
VIEWS_CORES      := 2
VIEWS_NAME       := toyon_tld
VIEWS_STEM       := $(VIEWS_DIR)/$(VIEWS_NAME)

# Liberty corner names against the flow's
VIEWS_CORNER_ss := slow
VIEWS_CORNER_ff := fast

VIEWS := $(addprefix $(VIEWS_STEM),.gds .lef .v _pg.v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)

# Runs a script of ours in the flow's environment, one session per call:
# script, log name, settings, threads if not VIEWS_CORES
VIEWS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(VIEWS_WORK)/flow NUM_CORES=$(or $(4),$(VIEWS_CORES)) \
	run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SPEF=$(VIEWS_STEM).spef $(3)

.PHONY: views
views: $(VIEWS)

$(VIEWS_STEM).gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# SPEF, abstract and netlists
# A failed session leaves none of its views behind. write_spef only warns
# when nothing was extracted, so the SPEF must hold nets.
VIEWS_EXTRACTED := $(VIEWS_STEM).spef $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM)_pg.v

$(VIEWS_EXTRACTED) &: $(VIEWS_ODB) scripts/views_extract.tcl
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_EXTRACTED)
	$(call VIEWS_RUN,scripts/views_extract.tcl,extract,VIEWS_PARASITICS=$(VIEWS_PARASITICS)) \
	  && grep -q '^\*D_NET' $(VIEWS_STEM).spef || { rm -f $(VIEWS_EXTRACTED); exit 1; }

# The model's constraints: the functional mode without driving cells and
# output loads. write_timing_model counts the clock port's driver into every
# arc, and adds its table's load to the SDC's at every output. The reference
# timing keeps the load, which the check adds to the model's table index.
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc flow/views.mk
	mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*\(set_driving_cell\|set_load\)[[:space:]]/d' $< > $@
	! grep -n 'set_driving_cell\|set_load' $@

$(VIEWS_WORK)/func_reference.sdc: constraints/func.sdc flow/views.mk
	mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n 'set_driving_cell' $@
	grep -q '^set_load' $@

$(VIEWS_STEM)_%.lib: $(VIEWS_STEM).spef $(VIEWS_WORK)/func_model.sdc scripts/views_model.tcl
	rm -f $@
	$(call VIEWS_RUN,scripts/views_model.tcl,model_$*,VIEWS_CORNER=$(VIEWS_CORNER_$*) VIEWS_CORNER_NAME=$* \
	  VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_LIBERTY=$@) || { rm -f $@; exit 1; }

$(VIEWS_STEM)_%.sdc: constraints/%.sdc $(VIEWS_STEM).spef scripts/views_sdc.tcl
	rm -f $@
	$(call VIEWS_RUN,scripts/views_sdc.tcl,sdc_$*,VIEWS_MODE_SDC=$(abspath $<) VIEWS_OUTPUT=$@) || { rm -f $@; exit 1; }

# CHECK
# Ports, pins and timing arcs of the views against each other and against
# full timing of the routed layout at each corner, under the model's own
# conditions.
VIEWS_CHECK = $(PYTHON_EXE) scripts/check_views.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Reference timing of one corner: corner
VIEWS_REFERENCE_RUN = $(call VIEWS_RUN,scripts/views_port_timing.tcl,reference_$(1), \
	VIEWS_CORNER=$(VIEWS_CORNER_$(1)) VIEWS_SDC=$(VIEWS_WORK)/func_reference.sdc \
	VIEWS_REFERENCE=$(VIEWS_WORK)/reference_$(1).txt,1) > $(VIEWS_WORK)/reference_$(1).log 2>&1

# Both corners run side by side on one thread each, which takes about as
# long as two threads per corner one after the other, on fewer cores.
VIEWS_REFERENCES := $(VIEWS_WORK)/reference_ss.txt $(VIEWS_WORK)/reference_ff.txt

$(VIEWS_REFERENCES) &: $(VIEWS_STEM).spef $(VIEWS_WORK)/func_reference.sdc scripts/views_port_timing.tcl
	rm -f $(VIEWS_REFERENCES)
	$(call VIEWS_REFERENCE_RUN,ss) & slow=$$!; \
	$(call VIEWS_REFERENCE_RUN,ff) & fast=$$!; \
	wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
	tail -n 3 $(VIEWS_WORK)/reference_ss.log $(VIEWS_WORK)/reference_ff.log; \
	[ $$slow_status -eq 0 ] && [ $$fast_status -eq 0 ] || { rm -f $(VIEWS_REFERENCES); exit 1; }

.PHONY: views-check views-check-faults
views-check: $(VIEWS) $(VIEWS_REFERENCES) scripts/check_views.py
	$(VIEWS_CHECK) $(VIEWS_DIR) $(VIEWS_REFERENCES)

# FAULTS
# Each bad input is a folder of links to the good views with one view
# replaced by an edited copy. The named check must pass on the good views
# and fail on the bad ones, and the run must exit nonzero.
VIEWS_FAULTS := $(VIEWS_WORK)/faults

# Folder of links for one fault: name, view suffix left out
define views_fault_folder
rm -rf $(VIEWS_FAULTS)/$(1) && mkdir -p $(VIEWS_FAULTS)/$(1) && \
for view in $(VIEWS); do \
  [ $$view = $(VIEWS_STEM)$(2) ] || ln -s $$view $(VIEWS_FAULTS)/$(1)/; \
done
endef

# Judges one fault: name, check that must fail
define views_fault_verdict
$(VIEWS_CHECK) $(VIEWS_FAULTS)/$(1) $(VIEWS_REFERENCES) > $(VIEWS_FAULTS)/$(1).log 2>&1; status=$$?; \
verdict=caught; \
grep -q '^PASS $(2):' $(VIEWS_FAULTS)/good.log || verdict="NOT SHOWN ($(2) does not pass on the good views)"; \
grep -q '^FAIL $(2):' $(VIEWS_FAULTS)/$(1).log || verdict="MISSED (no FAIL $(2) line)"; \
[ $$status -ne 0 ] || verdict="MISSED (exit status 0)"; \
echo "FAULT $(1) $(2): $$verdict" | tee -a $(VIEWS_FAULTS)/faults.txt; \
grep -m 1 '^FAIL $(2):' $(VIEWS_FAULTS)/$(1).log | cut -c 1-200
endef

views-check-faults: $(VIEWS) $(VIEWS_REFERENCES) scripts/check_views.py
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)
	-$(VIEWS_CHECK) $(VIEWS_DIR) $(VIEWS_REFERENCES) > $(VIEWS_FAULTS)/good.log 2>&1

# A bus bit renamed in the abstract
	$(call views_fault_folder,pin_renamed,.lef)
	sed 's/^\(  PIN\|  END\) flit_a_data\[5\]$$/\1 flit_a_data_5/' $(VIEWS_STEM).lef > $(VIEWS_FAULTS)/pin_renamed/$(VIEWS_NAME).lef
	grep -q '^  PIN flit_a_data_5$$' $(VIEWS_FAULTS)/pin_renamed/$(VIEWS_NAME).lef

# An APB pin moved from the west edge to the south edge in the abstract
	$(call views_fault_folder,pin_moved,.lef)
	awk '/^  PIN apb_psel$$/ {pin = 1} pin && /^ *RECT / {sub(/RECT.*/, "RECT  40 0 40.032 0.288 ;"); pin = 0} 1' \
	  $(VIEWS_STEM).lef > $(VIEWS_FAULTS)/pin_moved/$(VIEWS_NAME).lef
	grep -q 'RECT  40 0 40.032 0.288 ;' $(VIEWS_FAULTS)/pin_moved/$(VIEWS_NAME).lef

# One input's setup constraint 30 ps later in the SS model
	$(call views_fault_folder,arc_shifted,_ss.lib)
	awk 'index($$0, "pin(\"flit_b_data[100]\")") {pin = 1} pin && /timing_type : setup_rising/ {setup = 1} \
	  setup && /values\(/ {match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2) + 30; \
	  sub(/"[^"]*"/, "\"" value "\""); setup = 0; pin = 0} 1' \
	  $(VIEWS_STEM)_ss.lib > $(VIEWS_FAULTS)/arc_shifted/$(VIEWS_NAME)_ss.lib
	[ $$(diff $(VIEWS_STEM)_ss.lib $(VIEWS_FAULTS)/arc_shifted/$(VIEWS_NAME)_ss.lib | grep -c '^>') -eq 1 ]

# The FF model written with the slow corner's delays
	$(call views_fault_folder,ff_slow_delays,_ff.lib)
	cp $(VIEWS_STEM)_ss.lib $(VIEWS_FAULTS)/ff_slow_delays/$(VIEWS_NAME)_ff.lib

# A view that is missing, and a line that the check cannot read
	$(call views_fault_folder,view_missing,_ff.lib)
	$(call views_fault_folder,line_unparsed,.lef)
	sed '0,/^ *RECT /s/RECT\(.*\) [-0-9.]* ;/RECT\1 ;/' $(VIEWS_STEM).lef > $(VIEWS_FAULTS)/line_unparsed/$(VIEWS_NAME).lef
	[ $$(diff $(VIEWS_STEM).lef $(VIEWS_FAULTS)/line_unparsed/$(VIEWS_NAME).lef | grep -c '^>') -eq 1 ]

	@$(call views_fault_verdict,pin_renamed,ports_lef)
	@$(call views_fault_verdict,pin_moved,lef_pins)
	@$(call views_fault_verdict,arc_shifted,arcs_ss)
	@$(call views_fault_verdict,ff_slow_delays,arcs_ff)
	@$(call views_fault_verdict,view_missing,files)
	@$(call views_fault_verdict,line_unparsed,read_lef)
	@! grep -v ': caught$$' $(VIEWS_FAULTS)/faults.txt
	@echo "All $$(wc -l < $(VIEWS_FAULTS)/faults.txt) faults caught."

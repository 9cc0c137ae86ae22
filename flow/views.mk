# HAND-OFF VIEWS
# GDS, LEF, Liberty of both modes at SS and FF, netlists, SPEF and the mode
# SDC, all from the routed database of record and its stream. VIEWS_ODB and
# VIEWS_GDS can name copies, so that views are tried while the flow runs
# elsewhere.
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

# Liberty file names of each mode
VIEWS_PART_func  :=
VIEWS_PART_shift := _shift

# Late and early model of one mode at both corners: mode
VIEWS_MODELS = $(foreach corner,ss ff,$(foreach side,.lib _early.lib,$(VIEWS_STEM)$(VIEWS_PART_$(1))_$(corner)$(side)))

VIEWS := $(addprefix $(VIEWS_STEM),.gds .lef .v _pg.v .spef _func.sdc _shift.sdc) \
	$(call VIEWS_MODELS,func) $(call VIEWS_MODELS,shift)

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

# The models' constraints: each mode without driving cells and output
# loads. write_timing_model counts the clock port's driver into every arc,
# and adds its table's load to the SDC's at every output. The reference
# timing keeps the load, which the check adds to the model's table index.
#
# In shift, scan_en is left free, as in the flow's shift sessions. With
# scan_en held at 1 OpenSTA stops the rising edge of scan_clk at the
# regional clock gates, which leaves the gated registers, the 14 core
# chains and every record output without a scan_clk arc.
VIEWS_SDC_EDIT_shift := -e '/^set_case_analysis 1 \[get_ports scan_en\]$$/d'

$(VIEWS_WORK)/%_model.sdc: constraints/%.sdc flow/views.mk
	mkdir -p $(VIEWS_WORK)
	sed -e '/^[[:space:]]*\(set_driving_cell\|set_load\)[[:space:]]/d' $(VIEWS_SDC_EDIT_$*) $< > $@
	! grep -n 'set_driving_cell\|set_load' $@
	$(if $(VIEWS_SDC_EDIT_$*),! grep -n 'set_case_analysis.*scan_en' $@)

$(VIEWS_WORK)/%_reference.sdc: constraints/%.sdc flow/views.mk
	mkdir -p $(VIEWS_WORK)
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(VIEWS_SDC_EDIT_$*) $< > $@
	! grep -n 'set_driving_cell' $@
	grep -q '^set_load' $@
	$(if $(VIEWS_SDC_EDIT_$*),! grep -n 'set_case_analysis.*scan_en' $@)

# Runs the same script at SS and FF side by side on one thread each, which
# takes about as long as two threads per corner one after the other, on
# fewer cores. Either failure fails both: script, log name, settings of
# mode and corner (given the corner), files removed on failure
define views_both_corners
rm -f $(4)
$(call VIEWS_RUN,$(1),$(2)_ss,$(call $(3),ss),1) > $(VIEWS_WORK)/$(2)_ss.log 2>&1 & slow=$$!; \
$(call VIEWS_RUN,$(1),$(2)_ff,$(call $(3),ff),1) > $(VIEWS_WORK)/$(2)_ff.log 2>&1 & fast=$$!; \
wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
tail -n 3 $(VIEWS_WORK)/$(2)_ss.log $(VIEWS_WORK)/$(2)_ff.log; \
[ $$slow_status -eq 0 ] && [ $$fast_status -eq 0 ] || { rm -f $(4); exit 1; }
endef

# Late and early model of each mode, one corner per session
VIEWS_MODEL_func = VIEWS_CORNER=$(VIEWS_CORNER_$(1)) VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc \
	VIEWS_LIBRARY=$(VIEWS_NAME)_$(1) VIEWS_LIBERTY=$(VIEWS_STEM)_$(1).lib \
	VIEWS_EARLY_LIBERTY=$(VIEWS_STEM)_$(1)_early.lib
VIEWS_MODEL_shift = VIEWS_CORNER=$(VIEWS_CORNER_$(1)) VIEWS_SDC=$(VIEWS_WORK)/shift_model.sdc \
	VIEWS_LIBRARY=$(VIEWS_NAME)_shift_$(1) VIEWS_LIBERTY=$(VIEWS_STEM)_shift_$(1).lib \
	VIEWS_EARLY_LIBERTY=$(VIEWS_STEM)_shift_$(1)_early.lib

$(call VIEWS_MODELS,func) &: $(VIEWS_STEM).spef $(VIEWS_WORK)/func_model.sdc scripts/views_model.tcl
	$(call views_both_corners,scripts/views_model.tcl,model_func,VIEWS_MODEL_func,$(call VIEWS_MODELS,func))

$(call VIEWS_MODELS,shift) &: $(VIEWS_STEM).spef $(VIEWS_WORK)/shift_model.sdc scripts/views_model.tcl
	$(call views_both_corners,scripts/views_model.tcl,model_shift,VIEWS_MODEL_shift,$(call VIEWS_MODELS,shift))

$(VIEWS_STEM)_%.sdc: constraints/%.sdc $(VIEWS_STEM).spef scripts/views_sdc.tcl
	rm -f $@
	$(call VIEWS_RUN,scripts/views_sdc.tcl,sdc_$*,VIEWS_MODE_SDC=$(abspath $<) VIEWS_OUTPUT=$@) || { rm -f $@; exit 1; }

# CHECK
# Ports, pins and timing arcs of the views against each other and against
# full timing of the routed layout in each mode at each corner, under the
# model's own conditions, and the models once more as a chip's OpenSTA
# reads them.
VIEWS_CHECK = $(PYTHON_EXE) scripts/check_views.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Reference timing of each mode, both corners side by side
VIEWS_REFERENCE_func = VIEWS_MODE=func VIEWS_CORNER=$(VIEWS_CORNER_$(1)) \
	VIEWS_SDC=$(VIEWS_WORK)/func_reference.sdc VIEWS_REFERENCE=$(VIEWS_WORK)/reference_func_$(1).txt
VIEWS_REFERENCE_shift = VIEWS_MODE=shift VIEWS_CORNER=$(VIEWS_CORNER_$(1)) \
	VIEWS_SDC=$(VIEWS_WORK)/shift_reference.sdc VIEWS_REFERENCE=$(VIEWS_WORK)/reference_shift_$(1).txt

VIEWS_REFERENCES := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_WORK)/reference_$(mode)_$(corner).txt))

$(VIEWS_WORK)/reference_func_ss.txt $(VIEWS_WORK)/reference_func_ff.txt &: \
		$(VIEWS_STEM).spef $(VIEWS_WORK)/func_reference.sdc scripts/views_port_timing.tcl
	$(call views_both_corners,scripts/views_port_timing.tcl,reference_func,VIEWS_REFERENCE_func,$(filter %func_ss.txt %func_ff.txt,$(VIEWS_REFERENCES)))

$(VIEWS_WORK)/reference_shift_ss.txt $(VIEWS_WORK)/reference_shift_ff.txt &: \
		$(VIEWS_STEM).spef $(VIEWS_WORK)/shift_reference.sdc scripts/views_port_timing.tcl
	$(call views_both_corners,scripts/views_port_timing.tcl,reference_shift,VIEWS_REFERENCE_shift,$(filter %shift_ss.txt %shift_ff.txt,$(VIEWS_REFERENCES)))

# Both modes' references run at once, four sessions of one thread, because
# each takes about seven minutes. VIEWS_REFERENCE_JOBS=1 runs one mode at a
# time on two threads.
VIEWS_REFERENCE_JOBS ?= 2

.PHONY: views-check views-check-faults views-references
views-references: $(VIEWS)
	$(MAKE) --no-print-directory -j $(VIEWS_REFERENCE_JOBS) $(VIEWS_REFERENCES)

views-check: views-references scripts/check_views.py scripts/views_chip.tcl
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

# Judges one fault: name, check that must fail, references if not the good
# ones
define views_fault_verdict
$(VIEWS_CHECK) $(VIEWS_FAULTS)/$(1) $(or $(3),$(VIEWS_REFERENCES)) > $(VIEWS_FAULTS)/$(1).log 2>&1; status=$$?; \
verdict=caught; \
grep -q '^PASS $(2):' $(VIEWS_FAULTS)/good.log || verdict="NOT SHOWN ($(2) does not pass on the good views)"; \
grep -q '^FAIL $(2):' $(VIEWS_FAULTS)/$(1).log || verdict="MISSED (no FAIL $(2) line)"; \
[ $$status -ne 0 ] || verdict="MISSED (exit status 0)"; \
echo "FAULT $(1) $(2): $$verdict" | tee -a $(VIEWS_FAULTS)/faults.txt; \
grep -m 1 '^FAIL $(2):' $(VIEWS_FAULTS)/$(1).log | cut -c 1-200
endef

views-check-faults: views-references scripts/check_views.py scripts/views_chip.tcl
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

# One output's earliest clock-to-output delay 10 ps later in the FF early
# model, which would let a hold violation at the chip pass
	$(call views_fault_folder,early_arc_shifted,_ff_early.lib)
	awk 'index($$0, "pin(\"rec_a_data[206]\")") {pin = 1} pin && /timing_type : rising_edge/ {edge = 1} \
	  edge && /cell_rise/ {table = 1} table && /values\(/ {match($$0, /"[^"]*"/); \
	  count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); shifted = values[1] + 10; \
	  for (i = 2; i <= count; i++) shifted = shifted ", " values[i] + 10; \
	  sub(/"[^"]*"/, "\"" shifted "\""); pin = 0; edge = 0; table = 0} 1' \
	  $(VIEWS_STEM)_ff_early.lib > $(VIEWS_FAULTS)/early_arc_shifted/$(VIEWS_NAME)_ff_early.lib
	[ $$(diff $(VIEWS_STEM)_ff_early.lib $(VIEWS_FAULTS)/early_arc_shifted/$(VIEWS_NAME)_ff_early.lib | grep -c '^>') -eq 1 ]

# The FF early model with the latest paths, as write_timing_model gives them
	$(call views_fault_folder,early_latest,_ff_early.lib)
	sed 's/^library ($(VIEWS_NAME)_ff) {$$/library ($(VIEWS_NAME)_ff_early) {/' \
	  $(VIEWS_STEM)_ff.lib > $(VIEWS_FAULTS)/early_latest/$(VIEWS_NAME)_ff_early.lib
	[ $$(diff $(VIEWS_STEM)_ff.lib $(VIEWS_FAULTS)/early_latest/$(VIEWS_NAME)_ff_early.lib | grep -c '^>') -eq 1 ]

# The SS shift model written from the functional constraints
	$(call views_fault_folder,shift_from_func,_shift_ss.lib)
	cp $(VIEWS_STEM)_ss.lib $(VIEWS_FAULTS)/shift_from_func/$(VIEWS_NAME)_shift_ss.lib

# The SS shift reference without its chain ends, as STA times shift with
# scan_en held at 1
	$(call views_fault_folder,scan_untimed,)
	grep -v '^arc scan_\(in\|out\)\[' $(VIEWS_WORK)/reference_shift_ss.txt > $(VIEWS_FAULTS)/scan_untimed/reference_shift_ss.txt
	grep -q '^arc scan_in\[' $(VIEWS_WORK)/reference_shift_ss.txt

# A view that is missing, and a line that the check cannot read
	$(call views_fault_folder,view_missing,_ff.lib)
	$(call views_fault_folder,line_unparsed,.lef)
	sed '0,/^ *RECT /s/RECT\(.*\) [-0-9.]* ;/RECT\1 ;/' $(VIEWS_STEM).lef > $(VIEWS_FAULTS)/line_unparsed/$(VIEWS_NAME).lef
	[ $$(diff $(VIEWS_STEM).lef $(VIEWS_FAULTS)/line_unparsed/$(VIEWS_NAME).lef | grep -c '^>') -eq 1 ]

	@$(call views_fault_verdict,pin_renamed,ports_lef)
	@$(call views_fault_verdict,pin_moved,lef_pins)
	@$(call views_fault_verdict,arc_shifted,arcs_ss)
	@$(call views_fault_verdict,ff_slow_delays,arcs_ff)
	@$(call views_fault_verdict,early_arc_shifted,arcs_ff_early)
	@$(call views_fault_verdict,early_latest,chip_ff)
	@$(call views_fault_verdict,shift_from_func,arcs_shift_ss)
	@$(call views_fault_verdict,scan_untimed,timed_shift_ss,$(subst $(VIEWS_WORK)/reference_shift_ss.txt,$(VIEWS_FAULTS)/scan_untimed/reference_shift_ss.txt,$(VIEWS_REFERENCES)))
	@$(call views_fault_verdict,view_missing,files)
	@$(call views_fault_verdict,line_unparsed,read_lef)
	@! grep -v ': caught$$' $(VIEWS_FAULTS)/faults.txt
	@echo "All $$(wc -l < $(VIEWS_FAULTS)/faults.txt) faults caught."

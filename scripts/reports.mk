# TRUNK ARRIVAL REPORT
# core_clk at the five regional gates with their routed branch lengths, and
# at the flops and register files below them, on the streamed database with
# its extraction. Each corner is timed in an OpenROAD session of its own and
# adds its section to the report.
TRUNK_ODB    ?= $(FLOW_BUILD)/eco.odb
TRUNK_SPEF   ?= $(FLOW_BUILD)/eco.spef
TRUNK_REPORT ?= $(abspath $(BUILD)/reports/trunk.txt)
TRUNK_PART    = $(basename $(TRUNK_REPORT))_$$corner

.PHONY: trunk-report trunk-report-fault
trunk-report: $(TRUNK_ODB) $(TRUNK_SPEF)
	@mkdir -p $(dir $(TRUNK_REPORT))
	@rm -f $(TRUNK_REPORT); status=0; \
	for corner in slow fast; do \
	  rm -f $(TRUNK_PART).txt; \
	  $(call FLOW_RUN,scripts/report_trunk.tcl) CORNERS=$$corner RUN_LOG_NAME_STEM=report_trunk_$$corner \
	    TRUNK_ODB=$(TRUNK_ODB) TRUNK_SPEF=$(TRUNK_SPEF) TRUNK_OUT=$(TRUNK_PART).txt > $(TRUNK_PART).log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ]; then \
	    status=1; \
	    grep -qs '^FAIL' $(TRUNK_PART).txt \
	      || echo "FAIL trunk_$$corner: session stopped with status $$result (see $(TRUNK_PART).log)" >> $(TRUNK_PART).txt; \
	  fi; \
	  cat $(TRUNK_PART).txt >> $(TRUNK_REPORT); \
	  echo >> $(TRUNK_REPORT); \
	done; \
	cat $(TRUNK_REPORT); \
	exit $$status

# FAULTS
# The control branch buffer swapped for a hold buffer must open the window
# at both corners, and a cache read port gate swapped for an x1 gate must
# put its register file clock pin out of step with its tree at both. A SPEF
# without the trunk nets (names starting clock_) leaves them without
# parasitics, which must fail as well.
TRUNK_FAULTS := $(abspath $(BUILD)/reports/faults)

trunk-report-fault: $(TRUNK_ODB) $(TRUNK_SPEF)
	mkdir -p $(TRUNK_FAULTS)
	rm -f $(TRUNK_FAULTS)/branch_slow.odb
	echo 'read_db $(TRUNK_ODB); set inst [[ord::get_db_block] findInst clock_branch_control_buffer];' \
	  '$$inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_SL];' \
	  'puts "swapped [$$inst getName] to [[$$inst getMaster] getName]";' \
	  'write_db $(TRUNK_FAULTS)/branch_slow.odb' \
	  | openroad -no_init -exit > $(TRUNK_FAULTS)/branch_slow.log 2>&1
	grep '^swapped clock_branch_control_buffer to HB4xp67' $(TRUNK_FAULTS)/branch_slow.log
	! $(MAKE) --no-print-directory trunk-report TRUNK_ODB=$(TRUNK_FAULTS)/branch_slow.odb \
	  TRUNK_REPORT=$(TRUNK_FAULTS)/branch_slow.txt > $(TRUNK_FAULTS)/branch_slow_report.log 2>&1
	grep '^FAIL trunk_window_slow' $(TRUNK_FAULTS)/branch_slow.txt
	grep '^FAIL trunk_window_fast' $(TRUNK_FAULTS)/branch_slow.txt
	rm -f $(TRUNK_FAULTS)/port_gate_weak.odb
	FAULT_ODB=$(TRUNK_ODB) FAULT_OUTPUT=$(TRUNK_FAULTS)/port_gate_weak.odb \
	  openroad -no_init -exit scripts/register_file_fault.tcl > $(TRUNK_FAULTS)/port_gate_weak.log 2>&1
	grep '^swapped .* to ICGx1_ASAP7_75t_R' $(TRUNK_FAULTS)/port_gate_weak.log
	! $(MAKE) --no-print-directory trunk-report TRUNK_ODB=$(TRUNK_FAULTS)/port_gate_weak.odb \
	  TRUNK_REPORT=$(TRUNK_FAULTS)/port_gate_weak.txt > $(TRUNK_FAULTS)/port_gate_weak_report.log 2>&1
	grep '^FAIL register_files_slow' $(TRUNK_FAULTS)/port_gate_weak.txt
	grep '^FAIL register_files_fast' $(TRUNK_FAULTS)/port_gate_weak.txt
	awk '/^\*NAME_MAP/ { names = 1 } /^\*PORTS/ { names = 0 } names && $$2 ~ /^clock_/ { trunk[$$1] = 1 } \
	  /^\*D_NET/ { skip = ($$2 in trunk) } skip && /^\*END/ { skip = 0; next } !skip' \
	  $(TRUNK_SPEF) > $(TRUNK_FAULTS)/no_trunk.spef
	! $(MAKE) --no-print-directory trunk-report TRUNK_SPEF=$(TRUNK_FAULTS)/no_trunk.spef \
	  TRUNK_REPORT=$(TRUNK_FAULTS)/no_trunk.txt > $(TRUNK_FAULTS)/no_trunk_report.log 2>&1
	grep '^FAIL parasitics' $(TRUNK_FAULTS)/no_trunk.txt

# CLOCK EDGE REPORT
# Worst slack and register clock arrivals in both modes at both corners as
# the edge into the clock ports' driving cell slows from 0 to 120 ps, for
# the chip's clock slew margin. Four sessions of one thread side by side.
EDGE_ODB    ?= $(FLOW_BUILD)/eco.odb
EDGE_SPEF   ?= $(FLOW_BUILD)/eco.spef
EDGE_REPORT ?= $(abspath $(BUILD)/reports/clock_edge.txt)
EDGE_PART    = $(basename $(EDGE_REPORT))_$${mode}_$$corner

.PHONY: clock-edge-report
clock-edge-report: $(EDGE_ODB) $(EDGE_SPEF)
	@mkdir -p $(dir $(EDGE_REPORT))
	@rm -f $(EDGE_REPORT); status=0; jobs=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    rm -f $(EDGE_PART).txt; \
	    $(call FLOW_RUN,scripts/report_clock_edge.tcl) NUM_CORES=1 CORNERS=$$corner \
	      RUN_LOG_NAME_STEM=report_clock_edge_$${mode}_$$corner EDGE_ODB=$(EDGE_ODB) EDGE_SPEF=$(EDGE_SPEF) \
	      EDGE_SDC=$(abspath constraints)/$$mode.sdc EDGE_OUT=$(EDGE_PART).txt > $(EDGE_PART).log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    if [ -s $(EDGE_PART).txt ]; then cat $(EDGE_PART).txt >> $(EDGE_REPORT); \
	    else echo "FAIL $$mode $$corner: no report (see $(EDGE_PART).log)" >> $(EDGE_REPORT); status=1; fi; \
	  done; \
	done; \
	cat $(EDGE_REPORT); \
	exit $$status

# FOUR-STATE, SCAN SHIFT AND VT CHECKS
SHELL       := /bin/bash
BUILD       ?= build
OWN_DIR     := $(abspath $(BUILD)/own)
OWN_ODB     ?= $(abspath $(BUILD)/flow/placed.odb)
SCAN_REPORT ?= $(abspath $(BUILD)/flow/reports/asap7/toyon_tld/base/scan_chains.txt)
OPENROAD    := openroad -exit -no_init -no_splash

# Cell models from the kit's typical Liberty, every Vt; the clock gate's
# model is in the testbench because read_liberty leaves it out.
KIT_LIBS := $(foreach kind,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*)))

.PHONY: xcheck scan-shift vt-check own-faults

# FOUR-STATE CHECK
# Icarus simulates the synthesized netlist, because it rejects the RTL at
# every bit or part select after a variable index into a packed array
# (lane_key[i][1:0] in tld_header_decode), with every language setting.
xcheck: $(OWN_DIR)/cells.v $(FLOW_BUILD)/synth.odb
	scripts/xcheck.sh $(OWN_DIR)/xcheck $(FLOW_BUILD)/synth.v $(OWN_DIR)/cells.v

# The faults of the four-state check are RTL copies, so each is synthesized
# here onto the kit's RVT cells, and so is the unchanged RTL as their good
# input: folder, replacement file or nothing. ABC reads no compressed
# Liberty, so the files are unpacked into the folder first. SIMPLE leads
# the libraries that ABC maps to, because ABC stops with status B on the
# merged library when INVBUF leads.
XCHECK_LIBS := $(foreach kind,SEQ SIMPLE INVBUF AO OA, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_RVT_TT_nldm_2*.lib*))
XCHECK_LIB_NAMES := $(notdir $(XCHECK_LIBS:.gz=))
XCHECK_RTL = $(foreach file,$(sort $(wildcard rtl/*.sv)),$(if $(filter $(notdir $(file)),$(notdir $(2))),$(2),$(file)))

define xcheck_netlist
[ "$(words $(XCHECK_LIBS))" -eq 5 ] && mkdir -p $(1) \
  $(foreach lib,$(XCHECK_LIBS),&& gzip -dcf $(lib) > $(1)/$(notdir $(lib:.gz=))) \
  && TMPDIR=/tmp yosys -q -l $(1)/synth.log -p "$(foreach lib,$(XCHECK_LIB_NAMES),read_liberty -lib $(1)/$(lib);) \
  read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib; \
  read_slang --top toyon_tld $(XCHECK_RTL); synth -top toyon_tld -flatten; \
  dfflibmap -liberty $(1)/$(firstword $(XCHECK_LIB_NAMES)); \
  abc $(foreach lib,$(wordlist 2,5,$(XCHECK_LIB_NAMES)),-liberty $(1)/$(lib)); opt_clean; \
  write_verilog -noattr $(1)/netlist.v" > /dev/null
endef

# SCAN SHIFT
$(OWN_DIR)/cells.v:
	@[ "$(words $(KIT_LIBS))" -eq 15 ] || { echo "FAIL scan-shift: $(words $(KIT_LIBS)) of 15 kit Liberty files"; exit 1; }
	mkdir -p $(OWN_DIR)
	TMPDIR=/tmp yosys -q -l $(OWN_DIR)/cells.log \
	  -p "$(foreach lib,$(KIT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Runs the shift simulation in a folder: folder, extra settings
define scan_shift
mkdir -p $(1); rm -f $(1)/shift.log; \
ODB=$(OWN_ODB) REPORT=$(SCAN_REPORT) OUT=$(1) $(2) $(OPENROAD) scripts/scan_chains.tcl > $(1)/chains.log 2>&1 \
  && iverilog -g2012 -o $(1)/shift.vvp -s scan_shift_tb -I $(1) scripts/scan_shift_tb.sv $(1)/netlist.v \
     $(OWN_DIR)/cells.v model/fakeregfile_128x64.sv > $(1)/compile.log 2>&1 \
  && timeout 1200 vvp -n $(1)/shift.vvp > $(1)/shift.log 2>&1; \
status=$$?; \
grep -hE '^(CHAINS|FAULT|FAIL|MISMATCH|CHAIN|PASS)' $(1)/chains.log $(1)/shift.log 2>/dev/null; \
if [ $$status -ne 0 ] || ! grep -q '^PASS scan-shift:' $(1)/shift.log 2>/dev/null; then \
  grep -q '^FAIL scan-shift' $(1)/shift.log 2>/dev/null || echo "FAIL scan-shift: run stopped with status $$status (see $(1))"; \
  false; \
fi
endef

scan-shift: $(OWN_DIR)/cells.v
	@$(call scan_shift,$(OWN_DIR)/scan,)

# VT SHARE
vt-check:
	ODB=$(OWN_ODB) $(OPENROAD) scripts/check_vt.tcl

# FAULTS
# Each bad input must turn the check's PASS on the good input into FAIL
# and a nonzero exit.
FAULT_DIR := $(OWN_DIR)/faults

# Database copy with 12,000 RVT cells moved to their SLVT twins, enough to
# pass the limit on the placed and on the routed database
define vt_fault_tcl
read_db $(OWN_ODB)
set db [ord::get_db]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$$moved >= 12000} break
  set name [[$$inst getMaster] getName]
  if {![regsub {_R$$} $$name _SL twin_name]} continue
  set twin [$$db findMaster $$twin_name]
  if {$$twin eq "NULL"} continue
  $$inst swapMaster $$twin
  incr moved
}
puts "moved $$moved cells to SLVT"
write_db $(FAULT_DIR)/vt_slvt.odb
endef

# Judges one fault: name, check, command
define fault_case
{ $(3); } > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; \
verdict=caught; \
grep -q "^PASS $(2)" $(FAULT_DIR)/good_$(2).log || verdict="NOT SHOWN ($(2) does not pass on the good input)"; \
grep -q "^FAIL $(2)" $(FAULT_DIR)/$(1).log || verdict="MISSED (no FAIL $(2) line)"; \
[ $$status -ne 0 ] || verdict="MISSED (exit status 0)"; \
echo "FAULT $(1) $(2): $$verdict" | tee -a $(FAULT_DIR)/faults.txt
endef

own-faults: $(OWN_DIR)/cells.v
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/rtl
	$(file >$(OWN_DIR)/vt_fault.tcl,$(vt_fault_tcl))

# Good inputs
	-{ $(call xcheck_netlist,$(FAULT_DIR)/netlist_good,) \
	  && scripts/xcheck.sh $(FAULT_DIR)/good_xcheck $(FAULT_DIR)/netlist_good/netlist.v $(OWN_DIR)/cells.v; } \
	  > $(FAULT_DIR)/good_xcheck.log 2>&1
	-{ $(call scan_shift,$(FAULT_DIR)/good_scan,); } > $(FAULT_DIR)/good_scan-shift.log 2>&1
	-ODB=$(OWN_ODB) $(OPENROAD) scripts/check_vt.tcl > $(FAULT_DIR)/good_vt_share.log 2>&1

# Bad inputs
	grep -q 'lat_valid <= 1.b0;' rtl/tld_latency_out.sv
	sed '/lat_valid <= 1.b0;/d' rtl/tld_latency_out.sv > $(FAULT_DIR)/rtl/tld_latency_out.sv
	sed '0,/state *<= IDLE;/{/state *<= IDLE;/d}' rtl/tld_control.sv > $(FAULT_DIR)/rtl/tld_control.sv
	! cmp -s rtl/tld_control.sv $(FAULT_DIR)/rtl/tld_control.sv
	$(OPENROAD) $(OWN_DIR)/vt_fault.tcl > $(FAULT_DIR)/vt_fault_build.log 2>&1
	@$(call fault_case,lat_valid_unreset,xcheck,$(call xcheck_netlist,$(FAULT_DIR)/netlist_unreset,$(FAULT_DIR)/rtl/tld_latency_out.sv) \
	  && scripts/xcheck.sh $(FAULT_DIR)/xcheck_unreset $(FAULT_DIR)/netlist_unreset/netlist.v $(OWN_DIR)/cells.v)
	@$(call fault_case,apb_state_unreset,xcheck,$(call xcheck_netlist,$(FAULT_DIR)/netlist_state,$(FAULT_DIR)/rtl/tld_control.sv) \
	  && scripts/xcheck.sh $(FAULT_DIR)/xcheck_state $(FAULT_DIR)/netlist_state/netlist.v $(OWN_DIR)/cells.v)
	@$(call fault_case,clockless_reset,xcheck,scripts/xcheck.sh $(FAULT_DIR)/xcheck_clockless \
	  $(FAULT_DIR)/netlist_good/netlist.v $(OWN_DIR)/cells.v +clockless_reset)
	@$(call fault_case,chain_cut,scan-shift,$(call scan_shift,$(FAULT_DIR)/scan_cut,FAULT=cut))
	@$(call fault_case,chain_swap,scan-shift,$(call scan_shift,$(FAULT_DIR)/scan_swap,FAULT=swap))
	@$(call fault_case,chain_report_missing,scan-shift,$(call scan_shift,$(FAULT_DIR)/scan_no_report,REPORT=$(FAULT_DIR)/none.txt))
	@$(call fault_case,slvt_swapped,vt_share,ODB=$(FAULT_DIR)/vt_slvt.odb $(OPENROAD) scripts/check_vt.tcl)
	@$(call fault_case,database_missing,vt_share,ODB=$(FAULT_DIR)/none.odb $(OPENROAD) scripts/check_vt.tcl)

	@! grep -v ': caught$$' $(FAULT_DIR)/faults.txt
	@echo "All $$(wc -l < $(FAULT_DIR)/faults.txt) faults caught."

# BENCH AT D = 2
# The sign-off bench overrides no parameter, so it only runs the built
# D = 4, where the second decode pass is not elaborated. This run builds the
# same bench with Verilator, as the sign-off bench does, on a copy of the RTL
# whose top has D = 2. The fault removes the hold of the lanes and clears
# that wait for the second pass, and the run must then fail.
D2_DIR     := $(OWN_DIR)/d2
D2_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
D2_BENCH   := model/fakeregfile_128x64.sv model/tld_ref_model.sv tb/tld_tb_pkg.sv tb/toyon_tld_tb.sv
D2_PERIOD  := 0.94118
D2_THREADS ?= 8

# The bench's main class is one C++ file, which takes about ten minutes to
# compile optimized and 1.5 minutes without, for a run of seconds.
D2_OPTIMIZE := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
D2_HOLD    := assign deferring = second_due | (|second_wait);

# Builds the bench on an RTL copy and runs the second-pass test: folder
define bench_d2
cd $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module toyon_tld_tb -Mdir obj -o bench -j $(D2_THREADS) -MAKEFLAGS "$(D2_OPTIMIZE)" \
  -I$(CURDIR)/model -I$(CURDIR)/tb cells.sv $(addprefix rtl/,$(notdir $(D2_RTL))) $(addprefix $(CURDIR)/,$(D2_BENCH)) \
  > build.log 2>&1 \
  || { echo "FAIL bench-d2: Verilator build stopped (see $(1)/build.log)"; exit 1; }; \
timeout 300 obj/bench +test=second_pass +period_ns=$(D2_PERIOD) > run.log 2>&1; \
status=$$?; \
grep -E '^second pass|BENCH|FAIL|Error|error' run.log | head -20; \
if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' run.log || grep -qE 'BENCH FAIL|%Error|%Fatal' run.log; then \
  echo "FAIL bench-d2: the run did not end in BENCH PASS (status $$status, see $(1)/run.log)"; exit 1; \
fi; \
echo "PASS bench-d2: second-pass test at D = 2"
endef

# RTL copy with D = 2 at the top, and models of the three kit cells that
# the RTL instantiates, from the kit's Liberty and the four-state check's
# clock gate: folder
define d2_copy
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(D2_RTL) $(1)/rtl/ \
  && sed -i 's/^  parameter int D = 4$$/  parameter int D = 2/' $(1)/rtl/toyon_tld.sv \
  && [ "$$(diff rtl/toyon_tld.sv $(1)/rtl/toyon_tld.sv | grep -c '^>')" -eq 1 ] \
  || { echo "FAIL bench-d2: D = 2 copy of toyon_tld.sv not made"; exit 1; }; \
sed -n '/^module AO22x2_ASAP7_75t_R(/,/^endmodule/p; /^module INVx2_ASAP7_75t_R(/,/^endmodule/p' \
  $(OWN_DIR)/cells.v > $(1)/cells.sv \
  && sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' scripts/xcheck_tb.sv >> $(1)/cells.sv \
  && [ "$$(grep -c '^module' $(1)/cells.sv)" -eq 3 ] \
  || { echo "FAIL bench-d2: models of AO22x2, INVx2 and ICGx1 not found"; exit 1; }
endef

.PHONY: bench-d2 bench-d2-fault
bench-d2: $(OWN_DIR)/cells.v
	@$(call d2_copy,$(D2_DIR)/good)
	@$(call bench_d2,$(D2_DIR)/good)

bench-d2-fault: $(OWN_DIR)/cells.v
	@$(call d2_copy,$(D2_DIR)/fault)
	@grep -qxF '    $(D2_HOLD)' rtl/tld_flit_unpack.sv \
	  || { echo "FAIL bench-d2-fault: the lane hold line is not in tld_flit_unpack.sv"; exit 1; }
	@grep -vxF '    $(D2_HOLD)' rtl/tld_flit_unpack.sv > $(D2_DIR)/fault/rtl/tld_flit_unpack.sv
	@if ( $(call bench_d2,$(D2_DIR)/fault) ) > $(D2_DIR)/fault.log 2>&1; then \
	  cat $(D2_DIR)/fault.log; echo "FAIL bench-d2-fault: the run without the lane hold passed"; exit 1; \
	fi; \
	grep -q '^FAIL bench-d2: the run did not end' $(D2_DIR)/fault.log \
	  || { cat $(D2_DIR)/fault.log; echo "FAIL bench-d2-fault: the run without the lane hold did not run"; exit 1; }; \
	grep -E 'BENCH FAIL|^FAIL' $(D2_DIR)/fault.log | head -5; \
	echo "PASS bench-d2-fault: the run without the lane hold fails"

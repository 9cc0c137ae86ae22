# Toyon-TLD build: simulation, models, physical flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG  := signoff/toyon_tld.toml
BUILD   := build
PYTHON_EXE ?= python3

export TMPDIR := /tmp

# HELP
help:
	@echo "make ci        checks that CI runs: lock, design, bench, mutants, placement, early sign-off"
	@echo "make bench-d2  the bench's second-pass test on an RTL copy with D = 2; bench-d2-fault"
	@echo "make model     Murphi models (outside CI)"
	@echo "make synth | floorplan | place | route | final   physical flow stages"
	@echo "make signoff   flow to GDS, sign-off and our own checks, from a clean checkout, ECO 1 included"
	@echo "make eco1      ECO 1 on the frozen routed database; eco1-bench, eco1-signoff"

# FUNCTION
.PHONY: bench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

.PHONY: mutants
mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

include model/model.mk
include flow/flow.mk
include flow/views.mk
include eco/eco.mk
include scripts/checks.mk
include scripts/own.mk
include scripts/reports.mk
include scripts/pictures.mk

# EARLY SIGN-OFF
.PHONY: early
early: $(FLOW_BUILD)/placed.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/placed.odb --out $(BUILD)/signoff/early

# CI
# Every part runs, whatever failed before it, and the count is of what ran.
# After the placement part the others take the flow's databases as they
# stand (-o), so that a failed flow is not started again by each of them.
# The ECO's bench on the patched copy runs beside the others from the
# start, because it shares no file with them and its build takes minutes.
CI_PARTS := mutants bench-d2 bench-d2-fault place place-check early floorplan-check floorplan-check-faults xcheck \
	vt-check scan-shift
CI_AFTER_FLOW := $(foreach stage,synth floorplan placed,-o $(FLOW_BUILD)/$(stage).odb)
CI_ECO_LOG := $(BUILD)/ci_eco1_bench.log

.PHONY: ci
ci:
	@mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory eco1-bench > $(CI_ECO_LOG) 2>&1 & \
	eco_pid=$$!; \
	passed=0; failed=0; failures=; \
	for part in $(CI_PARTS); do \
	  echo "== ci part $$part"; \
	  options="$(CI_AFTER_FLOW)"; \
	  [ $$part != place ] || options=; \
	  if $(MAKE) --no-print-directory $$options $$part; then \
	    passed=$$((passed + 1)); \
	    echo "PASS ci part $$part"; \
	  else \
	    failed=$$((failed + 1)); \
	    failures="$$failures $$part"; \
	    echo "FAIL ci part $$part"; \
	  fi; \
	done; \
	echo "== ci part eco1-bench"; \
	if wait $$eco_pid; then \
	  passed=$$((passed + 1)); \
	  grep -E '^(PASS|FAIL|SIGNOFF)' $(CI_ECO_LOG); \
	  echo "PASS ci part eco1-bench"; \
	else \
	  failed=$$((failed + 1)); \
	  failures="$$failures eco1-bench"; \
	  cat $(CI_ECO_LOG); \
	  echo "FAIL ci part eco1-bench"; \
	fi; \
	[ $$failed -eq 0 ] || echo "ci: failed parts:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

# LAYOUT PICTURES
# Cells coloured by unit, from a database's instance boxes
runs/%.png: $(BUILD)/flow/%.odb scripts/dump_boxes.tcl scripts/layout_picture.py
	ODB=$< BOXES=$(BUILD)/flow/$*.boxes openroad -exit -no_init -no_splash scripts/dump_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/flow/$*.boxes $@ 1400

.PHONY: pictures
pictures: runs/placed.png

# BUMP FEED MODEL
# Regenerate after a change of the power grid; the file is committed.
signoff/bumps.toml: scripts/bump_sources.tcl flow/pdn.tcl flow/setup.tcl
	FLOW_DIR=flow ODB=$(BUILD)/flow/floorplan.odb SOURCES=$@ openroad -exit -no_init -no_splash scripts/bump_sources.tcl

# SIGN-OFF
# The whole flow to GDS, the sign-off command and the checks of our own on
# the signed-off database, then the same for ECO 1; every part runs, and
# any failure fails the target. The sign-off command runs beside the own
# checks, which read only the flow's databases, and records its figures in
# runs/signoff.csv for the commit of the run's results. The ECO stage and
# then the ECO's sign-off run beside them as well, because they read only
# the frozen ECO round's database and their own, and a stop of either fails
# the target.
OWN_FINAL := OWN_ODB=$(abspath $(BUILD)/flow/eco.odb)
SIGNOFF_LOG := $(BUILD)/signoff/toyon_tld.log
ECO1_STAGE_LOG := $(BUILD)/eco1_stage.log
ECO1_SIGNOFF_MAKE_LOG := $(BUILD)/eco1_signoff.log

.PHONY: signoff
signoff: gds $(FLOW_BUILD)/eco.spef
	mkdir -p $(BUILD)/signoff
	rm -f $(ECO1_SIGNOFF_MAKE_LOG)
	status=0; \
	signoff run $(CONFIG) --record --out $(BUILD)/signoff/toyon_tld > $(SIGNOFF_LOG) 2>&1 & \
	signoff_pid=$$!; \
	( $(MAKE) --no-print-directory eco1-gds $(ECO1_FLOW)/eco1.spef > $(ECO1_STAGE_LOG) 2>&1 \
	  || { echo "FAIL eco1: the ECO stage stopped (see $(ECO1_STAGE_LOG))"; tail -20 $(ECO1_STAGE_LOG); exit 1; }; \
	  $(MAKE) --no-print-directory eco1-signoff > $(ECO1_SIGNOFF_MAKE_LOG) 2>&1 ) & \
	eco_pid=$$!; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory vt-check $(OWN_FINAL) || status=1; \
	$(MAKE) --no-print-directory scan-shift $(OWN_FINAL) || status=1; \
	$(MAKE) --no-print-directory own-faults $(OWN_FINAL) || status=1; \
	$(MAKE) --no-print-directory clock-report-final || status=1; \
	$(MAKE) --no-print-directory clock-report-fault || status=1; \
	$(MAKE) --no-print-directory trunk-report || status=1; \
	$(MAKE) --no-print-directory trunk-report-fault || status=1; \
	$(MAKE) --no-print-directory floorplan-check floorplan-check-faults || status=1; \
	$(MAKE) --no-print-directory bumps-check bumps-check-fault || status=1; \
	$(MAKE) --no-print-directory views views-check views-check-faults || status=1; \
	$(MAKE) --no-print-directory layout-picture layout-picture-fault || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_LOG); \
	wait $$eco_pid || status=1; \
	[ ! -f $(ECO1_SIGNOFF_MAKE_LOG) ] || cat $(ECO1_SIGNOFF_MAKE_LOG); \
	exit $$status

# RISK PATHS
# Setup slack of the review's risk paths on the whole sign-off run's layout
.PHONY: risk-paths
risk-paths:
	SIGNOFF_OUT=$(BUILD)/signoff/toyon_tld openroad -exit -no_init -no_splash scripts/report_risk_paths.tcl

# REGISTER FILE CHECK MARGIN
# The derates of the register file's checks in the mode SDCs (doc/plan.rst)
.PHONY: macro-margin
macro-margin:
	$(PYTHON_EXE) scripts/macro_check_margin.py $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SHIFT HOLD BUFFERS
# Count, area and power of the cells that the shift hold repair added, on
# the signed-off database with the sign-off power run's table
.PHONY: shift-hold-report
shift-hold-report:
	SHIFT_ODB=$(FLOW_BUILD)/eco.odb SHIFT_BUFFERS=$(FLOW_BUILD)/shift_hold_buffers.txt \
	  SHIFT_POWER=$(BUILD)/signoff/toyon_tld/power/instances.tsv \
	  openroad -exit -no_init -no_splash scripts/report_shift_hold.tcl

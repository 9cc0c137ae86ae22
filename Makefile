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
	@echo "make model     Murphi models (outside CI)"
	@echo "make synth | floorplan | place | route | final   physical flow stages"
	@echo "make signoff   flow to GDS, sign-off and our own checks, from a clean checkout"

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
CI_PARTS := mutants place place-check early floorplan-check floorplan-check-faults xcheck vt-check scan-shift
CI_AFTER_FLOW := $(foreach stage,synth floorplan placed,-o $(FLOW_BUILD)/$(stage).odb)

.PHONY: ci
ci:
	@passed=0; failed=0; failures=; \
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
# the signed-off database; every part runs, and any failure fails the target.
# The sign-off command runs beside the own checks, which read only the flow's
# databases, and records its figures in runs/signoff.csv for the commit of
# the run's results.
OWN_FINAL := OWN_ODB=$(abspath $(BUILD)/flow/eco.odb)
SIGNOFF_LOG := $(BUILD)/signoff/toyon_tld.log

.PHONY: signoff
signoff: gds
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(CONFIG) --record --out $(BUILD)/signoff/toyon_tld > $(SIGNOFF_LOG) 2>&1 & \
	signoff_pid=$$!; \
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

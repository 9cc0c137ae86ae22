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
include scripts/checks.mk
include scripts/own.mk

# EARLY SIGN-OFF
.PHONY: early
early: $(BUILD)/flow/placed.odb
	signoff run $(CONFIG) --early $(BUILD)/flow/placed.odb --out $(BUILD)/signoff/early

.PHONY: ci
ci: mutants place-check early floorplan-check floorplan-check-faults xcheck vt-check scan-shift
	@echo "ci: 8 passed, 0 failed"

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
OWN_FINAL := OWN_ODB=$(abspath $(BUILD)/flow/eco.odb)

.PHONY: signoff
signoff: gds
	status=0; \
	signoff run $(CONFIG) --out $(BUILD)/signoff/toyon_tld || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory vt-check scan-shift $(OWN_FINAL) || status=1; \
	$(MAKE) --no-print-directory own-faults || status=1; \
	$(MAKE) --no-print-directory clock-report-final clock-report-fault || status=1; \
	$(MAKE) --no-print-directory floorplan-check floorplan-check-faults || status=1; \
	exit $$status

# RISK PATHS
# Setup slack of the review's risk paths on the whole sign-off run's layout
.PHONY: risk-paths
risk-paths:
	SIGNOFF_OUT=$(BUILD)/signoff/toyon_tld openroad -exit -no_init -no_splash scripts/report_risk_paths.tcl

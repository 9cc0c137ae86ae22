# FLOORPLAN AND SCAN CHECKS
# The placed database and the flow's settings against the floorplan and
# scan targets, with the utilization taken from the floorplan database.
BUILD      ?= build
FLOW_BUILD ?= $(abspath $(BUILD)/flow)
CHECKS_DIR := $(abspath $(BUILD)/checks)
FLOW_CONFIG_FILE := $(abspath flow/config.mk)
comma := ,

FLOORPLAN_CHECK = CHECKS_DIR=$(CHECKS_DIR) openroad -exit -no_init $(abspath scripts/check_floorplan.tcl)
PLACED_INPUTS = ODB=$(FLOW_BUILD)/placed.odb FLOORPLAN_ODB=$(FLOW_BUILD)/floorplan.odb \
	FLOW_CONFIG=$(FLOW_CONFIG_FILE) STAGE=placed
FLOORPLAN_INPUTS = ODB=$(FLOW_BUILD)/floorplan.odb FLOW_CONFIG=$(FLOW_CONFIG_FILE) STAGE=floorplan

.PHONY: floorplan-check floorplan-check-faults
floorplan-check: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/floorplan.odb
	mkdir -p $(CHECKS_DIR)
	$(PLACED_INPUTS) $(FLOORPLAN_CHECK) > $(CHECKS_DIR)/placed.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/placed.log; exit $$status

# FAULTS
# Each bad input, as fault:checks, must turn every named check from PASS
# on the good input to FAIL, and the run must exit nonzero. Floorplan
# faults are copies of the floorplan database, chain faults copies of the
# placed one.
FLOORPLAN_FAULTS := \
	macro_mirrored:macro_pairs \
	macro_rotated:macro_upright \
	macro_lifted:macro_south_flush \
	macro_swapped:macro_assignment \
	pair_shifted:macro_pair_centres \
	channel_open:keepout_macro_channels \
	strap_in_band:keepout_north_pins \
	pins_swapped_bits:pins_north_order \
	pins_swapped_groups:pins_north_order \
	pin_west:pins_north_order \
	pin_m4:pins_north_layers \
	pin_south:pins_edges,pins_west \
	pin_m8:routing_m8_m9 \
	clock_off_centre:pins_core_clk \
	layers_database:routing_layers_database \
	outline_wide:outline_die,outline_core,utilization_floorplan \
	flop_extra:scan_flops \
	flop_nonscan:scan_flops \
	scan_port_missing:scan_ports
CHAIN_FAULTS := \
	chain_broken:scan_chains,scan_chain_coverage \
	chain_joined:scan_chain_lengths \
	chain_mixed:scan_chain_domains \
	chain_sync_tail:scan_chain_tails
SETTINGS_CHECKS := settings_routing_layers,settings_utilization,settings_aspect,settings_macro_channel,settings_column_keep,settings_macro_pairs

fault_names = $(foreach entry,$(1),$(firstword $(subst :, ,$(entry))))

# Judges one fault run from $fault, $expected, $base, $log and $status
define fault_verdict
verdict=caught; \
for name in $$(echo $$expected | tr , ' '); do \
  grep -q "^FAIL $$name " $$log || verdict="MISSED ($$name does not fail)"; \
  grep -q "^PASS $$name " $$base || verdict="NOT SHOWN ($$name does not pass on the good input)"; \
done; \
[ $$status -ne 0 ] || verdict="MISSED (exit status 0)"; \
echo "FAULT $$fault $$expected: $$verdict" | tee -a $(CHECKS_DIR)/faults.txt
endef

# Runs the check on one bad input: name, checks, inputs
define input_fault
fault=$(1); expected=$(2); base=$(CHECKS_DIR)/good_placed.log; log=$(CHECKS_DIR)/fault_$(1).log; \
$(PLACED_INPUTS) $(3) $(FLOORPLAN_CHECK) > $$log 2>&1; status=$$?; $(fault_verdict)
endef

floorplan-check-faults: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/floorplan.odb
	mkdir -p $(CHECKS_DIR)
	rm -rf $(CHECKS_DIR)/faults.txt $(CHECKS_DIR)/fault_*
	ODB=$(FLOW_BUILD)/floorplan.odb FLOW_CONFIG=$(FLOW_CONFIG_FILE) FAULT_DIR=$(CHECKS_DIR) \
	  FAULTS="$(call fault_names,$(FLOORPLAN_FAULTS)) settings" \
	  openroad -exit -no_init $(abspath scripts/floorplan_faults.tcl) > $(CHECKS_DIR)/faults_floorplan.log 2>&1 \
	  || { cat $(CHECKS_DIR)/faults_floorplan.log; exit 1; }
	ODB=$(FLOW_BUILD)/placed.odb FAULT_DIR=$(CHECKS_DIR) FAULTS="$(call fault_names,$(CHAIN_FAULTS))" \
	  openroad -exit -no_init $(abspath scripts/floorplan_faults.tcl) > $(CHECKS_DIR)/faults_placed.log 2>&1 \
	  || { cat $(CHECKS_DIR)/faults_placed.log; exit 1; }

# Good inputs
	-$(FLOORPLAN_INPUTS) $(FLOORPLAN_CHECK) > $(CHECKS_DIR)/good_floorplan.log 2>&1
	-$(PLACED_INPUTS) $(FLOORPLAN_CHECK) > $(CHECKS_DIR)/good_placed.log 2>&1

# Bad copies of the databases
	@for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; expected=$${entry#*:}; base=$(CHECKS_DIR)/good_floorplan.log; \
	  log=$(CHECKS_DIR)/fault_$$fault.log; \
	  $(FLOORPLAN_INPUTS) ODB=$(CHECKS_DIR)/fault_$$fault.odb $(FLOORPLAN_CHECK) > $$log 2>&1; status=$$?; \
	  $(fault_verdict); \
	done
	@for entry in $(CHAIN_FAULTS); do \
	  fault=$${entry%%:*}; expected=$${entry#*:}; base=$(CHECKS_DIR)/good_placed.log; \
	  log=$(CHECKS_DIR)/fault_$$fault.log; \
	  $(PLACED_INPUTS) ODB=$(CHECKS_DIR)/fault_$$fault.odb $(FLOORPLAN_CHECK) > $$log 2>&1; status=$$?; \
	  $(fault_verdict); \
	done

# Bad settings and missing inputs
	@$(call input_fault,settings,$(SETTINGS_CHECKS),FLOW_CONFIG=$(CHECKS_DIR)/fault_settings/config.mk)
	@$(call input_fault,config_missing,settings$(comma)settings_plan,FLOW_CONFIG=$(CHECKS_DIR)/none.mk)
	@$(call input_fault,database_missing,database,ODB=$(CHECKS_DIR)/none.odb)
	@$(call input_fault,floorplan_missing,utilization_floorplan,FLOORPLAN_ODB=$(CHECKS_DIR)/none.odb)
	@$(call input_fault,stage_unknown,stage,STAGE=routed)
	@$(call input_fault,chains_unstitched,scan_chains,ODB=$(FLOW_BUILD)/floorplan.odb)

	@! grep -v ': caught$$' $(CHECKS_DIR)/faults.txt
	@echo "All $$(wc -l < $(CHECKS_DIR)/faults.txt) faults caught."

# BUMP FEED MODEL
# The committed feed points must be those of this build's grid: after a
# grid change without a new signoff/bumps.toml, sign-off's IR analysis would
# be fed from points off the straps. The bad input is the committed file
# with one feed point moved.
BUMPS_FILE ?= signoff/bumps.toml

.PHONY: bumps-check bumps-check-fault
bumps-check: $(FLOW_BUILD)/floorplan.odb
	@mkdir -p $(BUILD)/bumps
	@FLOW_DIR=flow ODB=$< SOURCES=$(BUILD)/bumps/regenerated.toml \
	  openroad -exit -no_init -no_splash scripts/bump_sources.tcl > $(BUILD)/bumps/regenerate.log 2>&1 \
	  || { echo "FAIL bumps: the feed points could not be written (see $(BUILD)/bumps/regenerate.log)"; exit 1; }
	@if cmp -s $(BUILD)/bumps/regenerated.toml $(BUMPS_FILE); then \
	  echo "PASS bumps: $(BUMPS_FILE) matches the grid of $<"; \
	else \
	  echo "FAIL bumps: $(BUMPS_FILE) differs from the feed points of $<"; exit 1; \
	fi

bumps-check-fault: $(FLOW_BUILD)/floorplan.odb
	@mkdir -p $(BUILD)/bumps
	@sed '0,/\["M9", /s/\["M9", [0-9.]*/["M9", 0.000/' $(BUMPS_FILE) > $(BUILD)/bumps/moved_point.toml
	@if $(MAKE) --no-print-directory bumps-check BUMPS_FILE=$(BUILD)/bumps/moved_point.toml > $(BUILD)/bumps/fault.log 2>&1; then \
	  echo "FAIL bumps-check-fault: a moved feed point passed"; exit 1; \
	else \
	  grep '^FAIL bumps' $(BUILD)/bumps/fault.log; echo "PASS bumps-check-fault: the moved feed point was caught"; \
	fi

# Build of the itd block

include flow/settings.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place ci-flow FORCE

RTL_FILES = rtl/itd_pkg.sv $(filter-out rtl/itd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = $(SDC_FILE) constraints/common.sdc
FLOW_COMMON = flow/common.tcl flow/settings.mk tools/tools.mk Makefile
export NETLIST = $(RESULTS_DIR)/synth/itd.v

all: place

# stamp of a stage's inputs
# The stamp is rewritten only when the content of the inputs or the settings changes, so
# a stage is redone for a real change and never for a newer date alone.
$(RESULTS_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS) NUM_ENGINES=$(NUM_ENGINES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

# synthesis
$(RESULTS_DIR)/synth.inputs: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(FLOW_COMMON)
$(NETLIST): $(RESULTS_DIR)/synth.inputs
	@echo "make: synthesis"
	@mkdir -p $(RESULTS_DIR)/synth
	@$(call synthesize,$(RESULTS_DIR)/synth,$(SDC_FILE),$(RTL_FILES))
synth: $(NETLIST)

# floorplan, macros, pins, regions and taps
$(RESULTS_DIR)/2_1_floorplan.inputs: $(NETLIST) flow/floorplan.tcl $(CONSTRAINTS) $(FLOW_COMMON)
$(RESULTS_DIR)/2_1_floorplan.odb: $(RESULTS_DIR)/2_1_floorplan.inputs
	@echo "make: floorplan"
	@$(call layout,flow/floorplan.tcl,$(RESULTS_DIR)/2_1_floorplan.log)
floorplan: $(RESULTS_DIR)/2_1_floorplan.odb

# scan flops
$(RESULTS_DIR)/2_2_scan.inputs: $(RESULTS_DIR)/2_1_floorplan.odb flow/scan_replace.tcl $(CONSTRAINTS) $(FLOW_COMMON)
$(RESULTS_DIR)/2_2_scan.odb: $(RESULTS_DIR)/2_2_scan.inputs
	@echo "make: scan flop replacement"
	@$(call layout,flow/scan_replace.tcl,$(RESULTS_DIR)/2_2_scan.log)

# power grid
$(RESULTS_DIR)/2_3_pdn.inputs: $(RESULTS_DIR)/2_2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
$(RESULTS_DIR)/2_3_pdn.odb: $(RESULTS_DIR)/2_3_pdn.inputs
	@echo "make: power grid"
	@$(call layout,flow/pdn.tcl,$(RESULTS_DIR)/2_3_pdn.log)

# global placement
$(RESULTS_DIR)/3_1_place_gp.inputs: $(RESULTS_DIR)/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINTS) $(FLOW_COMMON)
$(RESULTS_DIR)/3_1_place_gp.odb: $(RESULTS_DIR)/3_1_place_gp.inputs
	@echo "make: global placement"
	@$(call layout,flow/place.tcl,$(RESULTS_DIR)/3_1_place_gp.log)

# repair and detailed placement
$(RESULTS_DIR)/3_2_place.inputs: $(RESULTS_DIR)/3_1_place_gp.odb flow/detail_place.tcl $(CONSTRAINTS) $(FLOW_COMMON)
$(RESULTS_DIR)/3_2_place.odb: $(RESULTS_DIR)/3_2_place.inputs
	@echo "make: detailed placement"
	@$(call layout,flow/detail_place.tcl,$(RESULTS_DIR)/3_2_place.log)

place: $(RESULTS_DIR)/3_2_place.odb

# checks of the globally placed design
$(RESULTS_DIR)/3_1_check.inputs: $(RESULTS_DIR)/3_1_place_gp.odb flow/check.tcl $(CONSTRAINTS) $(FLOW_COMMON)
$(RESULTS_DIR)/3_1_check.log: $(RESULTS_DIR)/3_1_check.inputs
	@echo "make: checks of the global placement"
	@CHECK_STAGE=3_1_place_gp CHECK_GRID_AS_FLOORPLAN=1 $(call layout,flow/check.tcl,$@.new) && mv $@.new $@

$(RESULTS_DIR)/3_1_floorplan_check.inputs: $(RESULTS_DIR)/3_1_place_gp.odb $(RESULTS_DIR)/2_1_floorplan.odb \
  scripts/check_floorplan.py flow/settings.mk
$(RESULTS_DIR)/3_1_floorplan_check.log: $(RESULTS_DIR)/3_1_floorplan_check.inputs
	@echo "make: floorplan and scan targets"
	@python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/3_1_place_gp.def \
	  --floorplan $(RESULTS_DIR)/2_1_floorplan.def --settings flow/settings.mk > $@.new || { cat $@.new; exit 1; }
	@cat $@.new; mv $@.new $@

ci-flow: $(RESULTS_DIR)/3_1_check.log $(RESULTS_DIR)/3_1_floorplan_check.log

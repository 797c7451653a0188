# Build of the itd block

include flow/settings.mk
include tools/tools.mk
include tools/equivalence.mk
include tools/own_checks.mk
include tools/views.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place ci-flow FORCE

RTL_FILES = rtl/itd_pkg.sv $(filter-out rtl/itd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The constraints source the installed sign-off command's helpers, so those join the stamps.
CONSTRAINTS = $(SDC_FILE) constraints/common.sdc /opt/signoff/sdc.tcl
FLOW_COMMON = flow/common.tcl flow/settings.mk tools/tools.mk Makefile
export NETLIST = $(RESULTS_DIR)/synth/itd.v

all: place

# the testbench for runs longer than the top-level testbench's plans
# Lanes of CI are sub-makes that may ask for it at once, so ci makes it before them, and each
# recipe writes a file of its own before the rename.
LONG_TB = build/tb/itd_long_tb.sv
$(LONG_TB): tests/tb/itd_tb.sv tests/tb/itd_long_tb.patch
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; patch -s -F0 -o - tests/tb/itd_tb.sv tests/tb/itd_long_tb.patch > $$tmp && mv -f $$tmp $@
long-tb: $(LONG_TB)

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
$(RESULTS_DIR)/2_1_floorplan.inputs: $(NETLIST) flow/floorplan.tcl $(PIN_PLACES) $(CONSTRAINTS) $(FLOW_COMMON)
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

# spare-cell groups, set among the globally placed cells
$(RESULTS_DIR)/3_1_spares.inputs: $(RESULTS_DIR)/3_1_place_gp.odb flow/spares.tcl $(FLOW_COMMON)
$(RESULTS_DIR)/3_1_spares.odb: $(RESULTS_DIR)/3_1_spares.inputs
	@echo "make: spare cells"
	@$(call layout,flow/spares.tcl,$(RESULTS_DIR)/3_1_spares.log)

# repair and detailed placement
$(RESULTS_DIR)/3_2_place.inputs: $(RESULTS_DIR)/3_1_spares.odb flow/detail_place.tcl $(CONSTRAINTS) $(FLOW_COMMON)
$(RESULTS_DIR)/3_2_place.odb: $(RESULTS_DIR)/3_2_place.inputs
	@echo "make: detailed placement"
	@$(call layout,flow/detail_place.tcl,$(RESULTS_DIR)/3_2_place.log)

place: $(RESULTS_DIR)/3_2_place.odb

# checks of the globally placed design with its spare cells
$(RESULTS_DIR)/3_1_check.inputs: $(RESULTS_DIR)/3_1_spares.odb flow/check.tcl $(CONSTRAINTS) $(FLOW_COMMON)
$(RESULTS_DIR)/3_1_check.log: $(RESULTS_DIR)/3_1_check.inputs
	@echo "make: checks of the global placement"
	@CHECK_STAGE=3_1_spares CHECK_GRID_AS_FLOORPLAN=1 $(call layout,flow/check.tcl,$@.new) && mv $@.new $@

$(RESULTS_DIR)/3_1_floorplan_check.inputs: $(RESULTS_DIR)/3_1_spares.odb $(RESULTS_DIR)/2_1_floorplan.odb \
  scripts/check_floorplan.py scripts/own_common.py flow/settings.mk Makefile
$(RESULTS_DIR)/3_1_floorplan_check.log: $(RESULTS_DIR)/3_1_floorplan_check.inputs
	@echo "make: floorplan and scan targets"
	@python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/3_1_spares.def \
	  --floorplan $(RESULTS_DIR)/2_1_floorplan.def --settings flow/settings.mk > $@.new || { cat $@.new; exit 1; }
	@cat $@.new; mv $@.new $@

ci-flow: $(RESULTS_DIR)/3_1_check.log $(RESULTS_DIR)/3_1_floorplan_check.log

# continuous integration
# The steps depend on nothing but the flow's own order, so they run side by side in
# CI_JOBS slots, the longest first, each under the step timer. Each step's log is printed
# whole when it ends, and the run ends with the table of its steps.
.PHONY: ci ci-steps ci-function ci-function-e3 ci-model ci-units ci-early ci-lane-flow ci-lane-function \
  ci-lane-function-e3 ci-lane-model ci-lane-parser-mutants ci-lane-bad-inputs ci-lane-metal-eco \
  ci-lane-extra-runs extra-runs
CI_JOBS = 6
CI_STEP_TABLE = build/ci_steps.tsv
CI_FLOW_STEPS = synthesis=$(NETLIST) \
  floorplan=$(RESULTS_DIR)/2_1_floorplan.odb scan=$(RESULTS_DIR)/2_2_scan.odb power-grid=$(RESULTS_DIR)/2_3_pdn.odb \
  global-placement=$(RESULTS_DIR)/3_1_place_gp.odb spares=$(RESULTS_DIR)/3_1_spares.odb \
  placement-checks=$(RESULTS_DIR)/3_1_check.log floorplan-checks=$(RESULTS_DIR)/3_1_floorplan_check.log \
  placed-netlist=$(EQUIVALENCE_NETLIST) ungated-synthesis=$(EQUIVALENCE_UNGATED) equivalence=ci-equivalence \
  early=ci-early
# unit benches by their time on an idle machine, longest first
UNIT_BENCH_ORDER = sample_buffer ingest offset_smoother detect_release command_parser llr_store output_stage \
  trellis_engine wb_pipe
UNIT_BENCHES = $(notdir $(patsubst %/run.sh,%,$(wildcard tests/unit/*/run.sh)))
CI_LANES = ci-lane-flow ci-lane-function ci-lane-function-e3 ci-lane-parser-mutants ci-lane-extra-runs \
  $(addprefix ci-lane-unit-,$(filter $(UNIT_BENCHES),$(UNIT_BENCH_ORDER)) $(filter-out $(UNIT_BENCH_ORDER),$(UNIT_BENCHES))) \
  ci-lane-bad-inputs ci-lane-model ci-lane-metal-eco
ci: $(LONG_TB)
	@mkdir -p build; rm -f $(CI_STEP_TABLE)
	@STEP_TABLE=$(abspath $(CI_STEP_TABLE)) scripts/step_time.sh ci \
	  $(MAKE) -j$(CI_JOBS) --output-sync=target --no-print-directory ci-steps; status=$$?; \
	  scripts/step_time.sh --table $(CI_STEP_TABLE); exit $$status
ci-steps: $(CI_LANES)

# the flow, its checks, equivalence and the early sign-off, in order
ci-lane-flow:
	@set -e; for step in $(CI_FLOW_STEPS); do \
	  scripts/step_time.sh "$${step%%=*}" $(MAKE) --no-print-directory "$${step#*=}"; done

ci-lane-function:
	@scripts/step_time.sh function $(MAKE) --no-print-directory ci-function

ci-lane-function-e3:
	@scripts/step_time.sh function-e3 $(MAKE) --no-print-directory ci-function-e3

ci-lane-model:
	@scripts/step_time.sh model $(MAKE) --no-print-directory ci-model

# The sign-off judges only the design file's runs as runs, so the runs of each grade's
# extra bench are judged here, at both grades.
ci-lane-extra-runs:
	@scripts/step_time.sh extra-runs $(MAKE) --no-print-directory extra-runs EXTRA_RUN_GRADES="e4 e3"

ci-lane-unit-%:
	@echo "make: tests/unit/$*/run.sh"
	@scripts/step_time.sh units/$* bash tests/unit/$*/run.sh

ci-lane-parser-mutants:
	@echo "make: mutants of the command parser"
	@scripts/step_time.sh parser-mutants python3 tests/unit/command_parser/mutants.py --work build/parser_mutants --jobs 4

ci-lane-metal-eco:
	@scripts/step_time.sh metal-eco $(MAKE) --no-print-directory ci-metal-eco

ci-lane-bad-inputs:
	@echo "make: bad inputs of the command port runs"
	@scripts/step_time.sh bad-inputs bash tests/run_bad_inputs.sh build/bad_inputs

# testbench, mutants and the lock
ci-function: $(LONG_TB)
	@echo "make: sign-off of the function"
	signoff run signoff/itd.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# design and bench of the three-engine grade
ci-function-e3: $(LONG_TB)
	@echo "make: sign-off of the three-engine grade's function"
	signoff run signoff/itd.toml -D grade=e3 -D tag=-e3 --only design,bench --out build/signoff/function_e3

# runs of the extra benches, by grade and testbench
EXTRA_RUN_GRADES = $(if $(GRADE),e3,e4)
EXTRA_RUN_BENCHES = tests/tb/itd_tb.sv $(LONG_TB)
extra-runs: $(LONG_TB)
	@set -e; for grade in $(EXTRA_RUN_GRADES); do \
	  if [ $$grade = e3 ]; then engines="-n 3"; else engines=""; fi; \
	  for bench in $(EXTRA_RUN_BENCHES); do \
	    runs=$$(python3 scripts/extra_runs.py --bench $$bench signoff/itd_common.toml signoff/itd_$$grade.toml); \
	    echo "make: extra runs at $$grade on $$bench: $$runs"; \
	    bash tests/run_bench.sh $$engines -t $$bench -b build/extra_runs/$$grade/$$(basename $$bench .sv) $$runs; done; done

# reference model
ci-model:
	@echo "make: reference model tests"
	python3 -m pytest -q tests/test_model.py

# unit benches
ci-units:
	@echo "make: unit benches"
	@set -e; for script in tests/unit/*/run.sh; do echo "make: $$script"; bash $$script; done
	@echo "make: mutants of the command parser"
	python3 tests/unit/command_parser/mutants.py --work build/parser_mutants --jobs 4
	@echo "make: bad inputs of the command port runs"
	bash tests/run_bad_inputs.sh build/bad_inputs

# constraints and taps of the placed design
ci-early: ci-flow
	@echo "make: early sign-off of the placed design"
	signoff run signoff/itd.toml --early $(RESULTS_DIR)/3_1_spares.def --out build/signoff/early

.PHONY: cts route eco final gds picture floorplan-picture signoff signoff-base

# clock trees and timing repair
$(RESULTS_DIR)/4_cts.inputs: $(RESULTS_DIR)/3_2_place.odb flow/cts.tcl $(CONSTRAINTS) $(SHIFT_SDC_FILE) $(FLOW_COMMON)
$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.inputs
	@echo "make: clock trees"
	@$(call layout,flow/cts.tcl,$(RESULTS_DIR)/4_cts.log)
cts: $(RESULTS_DIR)/4_cts.odb

# global and detailed routing
$(RESULTS_DIR)/5_2_route.inputs: $(RESULTS_DIR)/4_cts.odb flow/route.tcl $(CONSTRAINTS) $(SHIFT_SDC_FILE) $(FLOW_COMMON)
$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_2_route.inputs
	@echo "make: routing"
	@$(call layout,flow/route.tcl,$(RESULTS_DIR)/5_2_route.log)
route: $(RESULTS_DIR)/5_2_route.odb

# hold repair on the extracted routes
$(RESULTS_DIR)/5_3_eco.inputs: $(RESULTS_DIR)/5_2_route.odb flow/eco.tcl $(CONSTRAINTS) $(SHIFT_SDC_FILE) $(FLOW_COMMON)
$(RESULTS_DIR)/5_3_eco.odb: $(RESULTS_DIR)/5_3_eco.inputs
	@echo "make: hold repair on the routed design"
	@$(call layout,flow/eco.tcl,$(RESULTS_DIR)/5_3_eco.log)
eco: $(RESULTS_DIR)/5_3_eco.odb

# fill, final database, DEF and netlist
$(RESULTS_DIR)/6_final.inputs: $(RESULTS_DIR)/5_3_eco.odb flow/final.tcl $(FLOW_COMMON)
$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: $(RESULTS_DIR)/6_final.inputs
	@echo "make: fill and final views"
	@$(call layout,flow/final.tcl,$(RESULTS_DIR)/6_final.log)
final: $(RESULTS_DIR)/6_final.def

# GDS from the final DEF and the kit's cell layouts
$(RESULTS_DIR)/6_final_gds.inputs: $(RESULTS_DIR)/6_final.def scripts/merge_gds.py flow/settings.mk Makefile
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final_gds.inputs
	@echo "make: GDS merge"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(RESULTS_DIR)/6_final.def --top $(DESIGN_NAME) \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) \
	  --black-box '$(BLACK_BOXES)' --out $@.new > $(RESULTS_DIR)/6_final_gds.log 2>&1 \
	  || { cat $(RESULTS_DIR)/6_final_gds.log; exit 1; }
	@grep '^gds: ' $(RESULTS_DIR)/6_final_gds.log; mv $@.new $@
gds: $(RESULTS_DIR)/6_final.gds

# layout picture for the README
$(RESULTS_DIR)/6_final_picture.inputs: $(RESULTS_DIR)/6_final.def flow/picture.py flow/settings.mk Makefile
$(PICTURE): $(RESULTS_DIR)/6_final_picture.inputs
	@echo "make: layout picture"
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^$(SPARE_PREFIX)/ { print $$2 }' $(RESULTS_DIR)/6_final.def > $(RESULTS_DIR)/spare_cells.txt
	@awk '$$1 == "-" && $$3 ~ /^ICG/ { print $$2 }' $(RESULTS_DIR)/6_final.def > $(RESULTS_DIR)/clock_gates.txt
	@$(PYTHON_EXE) flow/picture.py --def $(RESULTS_DIR)/6_final.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --width $(PICTURE_WIDTH) --out $@ \
	  --mark $(RESULTS_DIR)/spare_cells.txt --mark-label "spare groups" \
	  --mark $(RESULTS_DIR)/clock_gates.txt --mark-label "clock gates" \
	  > $(RESULTS_DIR)/6_final_picture.log 2>&1 || { tail -20 $(RESULTS_DIR)/6_final_picture.log; exit 1; }
	@grep '^picture: ' $(RESULTS_DIR)/6_final_picture.log
picture: $(PICTURE)

# picture of the placed design with its regions
$(RESULTS_DIR)/3_2_picture.inputs: $(RESULTS_DIR)/3_2_place.odb flow/picture.py flow/settings.mk Makefile
$(FLOORPLAN_PICTURE): $(RESULTS_DIR)/3_2_picture.inputs
	@echo "make: floorplan picture"
	@$(PYTHON_EXE) flow/picture.py --def $(RESULTS_DIR)/3_2_place.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --width $(PICTURE_WIDTH) --out $@ \
	  > $(RESULTS_DIR)/3_2_picture.log 2>&1 || { tail -20 $(RESULTS_DIR)/3_2_picture.log; exit 1; }
	@grep '^picture: ' $(RESULTS_DIR)/3_2_picture.log
floorplan-picture: $(FLOORPLAN_PICTURE)

# sign-off of the whole block
# OWN_CHECKS names the make targets of the project's own checks. They run after the
# command whether it passed or not, and the command's result is given last.
OWN_CHECKS = own-checks views-check extra-runs
# The whole run writes its figures to runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS = --record
# SIGNOFF_TARGETS are the sign-offs that make signoff runs, and SIGNOFF_PICTURE the
# layout picture that it draws. They run one after the other and each to its end,
# because two sign-offs side by side need more than the machine's 48 GB.
SIGNOFF_TARGETS = signoff-base
SIGNOFF_PICTURE = $(PICTURE)

# the metal-only fix of the port's LLR range on the base's routed database
include eco/function.mk
include eco/metal_eco.mk

signoff:
	@$(MAKE) --no-print-directory -k $(SIGNOFF_TARGETS)

signoff-base: $(RESULTS_DIR)/6_final.gds $(SIGNOFF_PICTURE) views $(LONG_TB)
	@echo "make: sign-off"
	@signoff run signoff/itd.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) --out build/signoff/full$(GRADE); echo $$? > $(RESULTS_DIR)/signoff.status
	$(if $(strip $(OWN_CHECKS)),@$(MAKE) -k $(OWN_CHECKS))
	@exit $$(cat $(RESULTS_DIR)/signoff.status)

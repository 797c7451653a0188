# Metal-only fix of the port's LLR range on the base's routed database

# The fix starts from the four-engine grade's final database, which make rebuilds from the
# sources. The three-engine grade has no such fix.
export METAL_DIR = build/metal_eco
export METAL_START = $(RESULTS_DIR)/6_final.odb
METAL_START_DEF = $(RESULTS_DIR)/6_final.def
METAL_BASE_SUM = eco/base_def.sha256
METAL_LAYOUT = flow/common.tcl flow/settings.mk tools/tools.mk eco/metal_eco.mk $(CONSTRAINTS) $(SHIFT_SDC_FILE)

# the changed register, the register that offers it the beat, and the replacement-beat flag
export METAL_REGISTER = u_output_stage.u_port.beat_data
export METAL_SOURCE = u_output_stage.u_handover.slot_beat
export METAL_FRONT = u_output_stage.u_handover.front_pending$$_SDFF_PP0_
export METAL_NET = metal_llr

.PHONY: metal-eco-base metal-eco-synth metal-eco metal-eco-gds metal-eco-views metal-eco-views-check \
  metal-eco-own-checks metal-eco-picture metal-eco-signoff

$(METAL_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of metal_eco/$* changed"; fi

# hold the rebuilt base to the final DEF on which the fix was planned
# The fix's metal fits only the base layers of that layout, so any other base stops here.
$(METAL_DIR)/base.inputs: $(METAL_START_DEF) $(METAL_BASE_SUM)
$(METAL_DIR)/base.log: $(METAL_DIR)/base.inputs
	@echo "make: rebuilt base against $(METAL_BASE_SUM)"
	@expected=$$(awk '{ print $$1 }' $(METAL_BASE_SUM)); actual=$$(sha256sum < $(METAL_START_DEF) | awk '{ print $$1 }'); \
	  echo "eco: $(METAL_START_DEF) sha256 $$actual, planned base $$expected" > $@.new; cat $@.new; \
	  if [ "$$actual" != "$$expected" ]; then echo "eco: FAIL the rebuilt base differs from the planned base's final DEF"; \
	  rm -f $@.new; exit 1; fi
	@mv $@.new $@
metal-eco-base: $(METAL_DIR)/base.log

# synthesis of the patched RTL with the frozen script, for the equivalence checks
METAL_RTL_FILES = $(addprefix $(METAL_DIR)/src/,$(RTL_FILES))
$(METAL_DIR)/synth.inputs: $(METAL_DIR)/src/patched $(CONSTRAINTS) tools/synth.tcl $(FLOW_COMMON)
$(METAL_DIR)/synth/itd.v: $(METAL_DIR)/synth.inputs
	@echo "make: synthesis of the patched RTL"
	@mkdir -p $(METAL_DIR)/synth
	@$(call synthesize,$(METAL_DIR)/synth,$(SDC_FILE),$(METAL_RTL_FILES))
metal-eco-synth: $(METAL_DIR)/synth/itd.v

# the fix on the routed database
$(METAL_DIR)/7_1_fix.inputs: $(METAL_START) $(METAL_DIR)/base.log flow/metal_fix.tcl $(METAL_LAYOUT)
$(METAL_DIR)/7_1_fix.odb: $(METAL_DIR)/7_1_fix.inputs
	@echo "make: metal-only fix on $(METAL_START)"
	@$(call layout,flow/metal_fix.tcl,$(METAL_DIR)/7_1_fix.log)

# fill, final database, DEF and netlist of the fix
$(METAL_DIR)/6_final.inputs: $(METAL_DIR)/7_1_fix.odb flow/metal_final.tcl $(METAL_LAYOUT)
$(METAL_DIR)/6_final.odb $(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.v &: $(METAL_DIR)/6_final.inputs
	@echo "make: fill and final views of the fix"
	@$(call layout,flow/metal_final.tcl,$(METAL_DIR)/6_final.log)
	@python3 scripts/rerouted_nets.py --start $(METAL_START_DEF) --fixed $(METAL_DIR)/6_final.def \
	  --changed $(METAL_DIR)/changed_nets.txt --out $(METAL_DIR)/rerouted_nets.txt
metal-eco: $(METAL_DIR)/6_final.def

# GDS of the fix
$(METAL_DIR)/6_final_gds.inputs: $(METAL_DIR)/6_final.def scripts/merge_gds.py flow/settings.mk eco/metal_eco.mk
$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final_gds.inputs
	@echo "make: GDS merge of the fix"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(METAL_DIR)/6_final.def --top $(DESIGN_NAME) \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) \
	  --black-box '$(BLACK_BOXES)' --out $@.new > $(METAL_DIR)/6_final_gds.log 2>&1 \
	  || { cat $(METAL_DIR)/6_final_gds.log; exit 1; }
	@grep '^gds: ' $(METAL_DIR)/6_final_gds.log; mv $@.new $@
metal-eco-gds: $(METAL_DIR)/6_final.gds

# hand-off views of the fix, by the rules of the base's views
METAL_VIEWS = $(MAKE) --no-print-directory -f eco/views.mk RESULTS_DIR=$(METAL_DIR)
metal-eco-views: $(METAL_DIR)/6_final.gds
	@$(METAL_VIEWS) views
metal-eco-views-check: metal-eco-views
	@$(METAL_VIEWS) views-check
metal-eco-views-update: metal-eco-views
	@$(METAL_VIEWS) views-update

# layout picture of the fix with the spares it takes, for the README
$(METAL_DIR)/picture.inputs: $(METAL_DIR)/6_final.def flow/picture.py flow/settings.mk eco/metal_eco.mk
$(METAL_DIR)/picture.log: $(METAL_DIR)/picture.inputs
	@echo "make: layout picture of the fix"
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^$(SPARE_PREFIX)/ { print $$2 }' $(METAL_DIR)/6_final.def \
	  | grep -vxF -f <(grep -v '^#' $(METAL_DIR)/used_spares.txt) > $(METAL_DIR)/free_spares.txt
	@grep -v '^#' $(METAL_DIR)/used_spares.txt > $(METAL_DIR)/used_spare_names.txt
	@awk '$$1 == "-" && $$3 ~ /^ICG/ { print $$2 }' $(METAL_DIR)/6_final.def > $(METAL_DIR)/clock_gates.txt
	@$(PYTHON_EXE) flow/picture.py --def $(METAL_DIR)/6_final.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --width $(PICTURE_WIDTH) --out $(PICTURE) \
	  --mark $(METAL_DIR)/free_spares.txt --mark-label "spare groups" \
	  --mark $(METAL_DIR)/clock_gates.txt --mark-label "clock gates" \
	  --mark $(METAL_DIR)/used_spare_names.txt --mark-label "spares of the fix" \
	  > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep '^picture: ' $@.new; mv $@.new $@
metal-eco-picture: $(METAL_DIR)/picture.log

# own checks of the fix's layout
metal-eco-own-checks: $(METAL_DIR)/6_final.def
	@$(MAKE) --no-print-directory own-checks OWN_DIR=build/own_metal_eco OWN_ROUTED_DB=$(METAL_DIR)/6_final.odb \
	  OWN_ROUTED_DEF=$(METAL_DIR)/6_final.def OWN_NETLIST=$(METAL_DIR)/6_final.v \
	  OWN_USED_SPARES=$(METAL_DIR)/used_spares.txt OWN_RTL_DIR=$(METAL_DIR)/src/rtl

# sign-off of the fix, then its own checks, the views check and the patched copy's
# unit bench, data comparison, copied bench and locked-bench run
metal-eco-signoff: $(METAL_DIR)/6_final.gds $(METAL_DIR)/synth/itd.v metal-eco-views metal-eco-picture metal-eco-sources
	@echo "make: sign-off of the metal-only fix"
	@signoff run signoff/itd_metal_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/metal_eco; \
	  echo $$? > $(METAL_DIR)/signoff.status
	@failed=0; $(MAKE) --no-print-directory metal-eco-own-checks || failed=$$((failed + 1)); \
	  $(METAL_VIEWS) views-check || failed=$$((failed + 1)); \
	  for check in metal-eco-units metal-eco-data-check metal-eco-copy-bench metal-eco-locked-bench; do \
	    $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	  echo "make: $$failed of the fix's own checks, views check and function checks failed"; [ $$failed -eq 0 ]
	@exit $$(cat $(METAL_DIR)/signoff.status)

# make signoff signs off the base and then the fix, and draws the fix's picture
ifeq ($(NUM_ENGINES),4)
SIGNOFF_TARGETS += metal-eco-signoff
SIGNOFF_PICTURE = $(METAL_DIR)/picture.log
endif

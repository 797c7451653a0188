# Command lines of the hand-off views

VIEWS_LOWER = $(shell echo $(1) | tr A-Z a-z)
VIEWS_CORNER_NAMES = $(call VIEWS_LOWER,$(VIEWS_CORNERS))
VIEWS_SCRIPTS = flow/views_common.tcl flow/common.tcl flow/settings.mk tools/views.mk

# run a view script with the router: SCRIPT, LOG, SETTINGS
views_run = $(3) laypnr -exit -no_splash -threads $(VIEWS_THREADS) -log $(2) $(1) \
  | { grep --line-buffered '^views: ' || true; } || { tail -20 $(2); exit 1; }

.PHONY: views views-check views-update

# abstract, wires and the netlist with supplies
VIEWS_LAYOUT = $(VIEWS_DIR)/itd.lef $(VIEWS_DIR)/itd.spef $(VIEWS_DIR)/itd_supplies.v
$(VIEWS_DIR)/layout.inputs: $(RESULTS_DIR)/6_final.odb flow/views_layout.tcl $(VIEWS_SCRIPTS)
$(VIEWS_LAYOUT) &: $(VIEWS_DIR)/layout.inputs
	@echo "make: layout views"
	@$(call views_run,flow/views_layout.tcl,$(VIEWS_DIR)/layout.log)

# final netlist and GDS as they are
$(VIEWS_DIR)/itd.v: $(RESULTS_DIR)/6_final.v
	@mkdir -p $(@D); cp $< $@; echo "views: wrote $@"
$(VIEWS_DIR)/itd.gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D); cp $< $@; echo "views: wrote $@"

# constraints of one mode at one corner: MODE, CORNER
define views_constraints
$(VIEWS_DIR)/itd_$(1)_$(call VIEWS_LOWER,$(2)).sdc $(VIEWS_DIR)/model_$(1)_$(call VIEWS_LOWER,$(2)).sdc \
  $(VIEWS_DIR)/slacks_project_$(1)_$(call VIEWS_LOWER,$(2)).tsv &: $(VIEWS_DIR)/itd.spef \
  flow/views_constraints.tcl constraints/$(1).sdc constraints/common.sdc $(VIEWS_SCRIPTS)
	@echo "make: $(1) constraints at $(2)"
	@$$(call views_run,flow/views_constraints.tcl,$(VIEWS_DIR)/constraints_$(1)_$(2).log,VIEWS_MODE=$(1) VIEWS_CORNER=$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_constraints,$(mode),$(corner)))))

# timing model of one mode at one corner: MODE, CORNER
define views_model
$(VIEWS_DIR)/itd_$(1)_$(call VIEWS_LOWER,$(2)).lib: $(VIEWS_DIR)/model_$(1)_$(call VIEWS_LOWER,$(2)).sdc \
  flow/views_model.tcl $(VIEWS_SCRIPTS)
	@echo "make: $(1) timing model at $(2)"
	@$$(call views_run,flow/views_model.tcl,$(VIEWS_DIR)/model_$(1)_$(2).log,VIEWS_MODE=$(1) VIEWS_CORNER=$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

VIEWS_TEXT = $(VIEWS_DIR)/itd.lef $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNER_NAMES), \
  $(VIEWS_DIR)/itd_$(mode)_$(corner).lib $(VIEWS_DIR)/itd_$(mode)_$(corner).sdc))
views: $(VIEWS_LAYOUT) $(VIEWS_DIR)/itd.v $(VIEWS_DIR)/itd.gds $(VIEWS_TEXT)
	@echo "make: views in $(VIEWS_DIR)"

# copy the text views that are committed
views-update: $(VIEWS_TEXT)
	@mkdir -p views; for file in $(VIEWS_TEXT); do cp $$file views/; echo "views: copied $$file"; done

# port slacks of the hand-off constraints on the routed netlist: MODE, CORNER
define views_handoff_slacks
$(VIEWS_DIR)/slacks_handoff_$(1)_$(call VIEWS_LOWER,$(2)).tsv: $(VIEWS_DIR)/itd_$(1)_$(call VIEWS_LOWER,$(2)).sdc \
  $(VIEWS_DIR)/itd.v scripts/views_slacks.tcl $(VIEWS_SCRIPTS)
	@$$(call views_run,scripts/views_slacks.tcl,$$@.log,VIEWS_DESIGN=netlist VIEWS_CORNER=$(2) VIEWS_SDC=$$< VIEWS_OUT=$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_handoff_slacks,$(mode),$(corner)))))

# port slacks of the timing model under the same constraints: MODE, CORNER
define views_model_slacks
$(VIEWS_DIR)/slacks_model_$(1)_$(call VIEWS_LOWER,$(2)).tsv: $(VIEWS_DIR)/itd_$(1)_$(call VIEWS_LOWER,$(2)).lib \
  $(VIEWS_DIR)/itd_$(1)_$(call VIEWS_LOWER,$(2)).sdc $(VIEWS_DIR)/itd.v scripts/views_slacks.tcl $(VIEWS_SCRIPTS)
	@$$(call views_run,scripts/views_slacks.tcl,$$@.log,VIEWS_DESIGN=model VIEWS_CORNER=$(2) \
	  VIEWS_MODEL=$$< VIEWS_SDC=$(VIEWS_DIR)/itd_$(1)_$(call VIEWS_LOWER,$(2)).sdc VIEWS_OUT=$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_slacks,$(mode),$(corner)))))

# compare the hand-off constraints with the project's, and each model with the netlist
# Outputs may show less slack under the hand-off constraints, because sign-off credits the
# common clock path between the launching register and the budget's reference register.
VIEWS_COMPARE = python3 scripts/compare_port_slacks.py --limit $(VIEWS_LIMIT)
VIEWS_ABSTRACT_CHECK = python3 scripts/check_abstract.py --def $(RESULTS_DIR)/6_final.def \
  --supply-layer $(VIEWS_SUPPLY_LAYER) --routing-layers "$(VIEWS_BLOCKED_LAYERS)"
views-check: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNER_NAMES), \
    $(VIEWS_DIR)/slacks_project_$(mode)_$(corner).tsv $(VIEWS_DIR)/slacks_handoff_$(mode)_$(corner).tsv \
    $(VIEWS_DIR)/slacks_model_$(mode)_$(corner).tsv)) scripts/compare_port_slacks.py \
  $(VIEWS_DIR)/itd.lef $(RESULTS_DIR)/6_final.def scripts/check_abstract.py
	@failed=0; \
	$(VIEWS_ABSTRACT_CHECK) --lef $(VIEWS_DIR)/itd.lef || failed=$$((failed + 1)); \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNER_NAMES); do \
	  $(VIEWS_COMPARE) --name "$$mode constraints at $$corner" --lower-allowed output \
	    $(VIEWS_DIR)/slacks_project_$${mode}_$$corner.tsv $(VIEWS_DIR)/slacks_handoff_$${mode}_$$corner.tsv \
	    --report $(VIEWS_DIR)/compare_constraints_$${mode}_$$corner.tsv || failed=$$((failed + 1)); \
	done; done; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNER_NAMES); do \
	  unjudged=""; [ $$mode = func ] && unjudged="$(VIEWS_FUNC_LATENCY_FREE_PORTS)"; \
	  $(VIEWS_COMPARE) --name "$$mode model at $$corner" --unjudged "$$unjudged" \
	    $(VIEWS_DIR)/slacks_handoff_$${mode}_$$corner.tsv $(VIEWS_DIR)/slacks_model_$${mode}_$$corner.tsv \
	    --report $(VIEWS_DIR)/compare_model_$${mode}_$$corner.tsv || failed=$$((failed + 1)); \
	done; done; \
	echo "views: $$failed checks of the views failed"; [ $$failed -eq 0 ]

# the checks seen to fail on an abstract without VDD and a model with one arc moved by 10 ps
VIEWS_TEST_DIR = $(VIEWS_DIR)/test
views-check-test: $(VIEWS_DIR)/itd_func_ss.lib $(VIEWS_DIR)/itd_func_ss.sdc $(VIEWS_DIR)/slacks_handoff_func_ss.tsv \
  $(VIEWS_DIR)/itd.lef scripts/views_bad_inputs.py scripts/views_slacks.tcl scripts/compare_port_slacks.py \
  scripts/check_abstract.py
	@mkdir -p $(VIEWS_TEST_DIR)
	@python3 scripts/views_bad_inputs.py abstract $(VIEWS_DIR)/itd.lef $(VIEWS_TEST_DIR)/itd.lef --pin VDD
	@if $(VIEWS_ABSTRACT_CHECK) --lef $(VIEWS_TEST_DIR)/itd.lef; then \
	  echo "views: the abstract check missed the missing VDD pin"; exit 1; \
	else echo "views: the abstract check caught the missing VDD pin"; fi
	@python3 scripts/views_bad_inputs.py model $< $(VIEWS_TEST_DIR)/itd_func_ss.lib --pin llr_valid --add 10
	@$(call views_run,scripts/views_slacks.tcl,$(VIEWS_TEST_DIR)/slacks.log,VIEWS_DESIGN=model VIEWS_CORNER=SS \
	  VIEWS_MODEL=$(VIEWS_TEST_DIR)/itd_func_ss.lib VIEWS_SDC=$(VIEWS_DIR)/itd_func_ss.sdc VIEWS_OUT=$(VIEWS_TEST_DIR)/slacks.tsv)
	@if $(VIEWS_COMPARE) --name "moved func model at ss" --unjudged "$(VIEWS_FUNC_LATENCY_FREE_PORTS)" \
	    $(VIEWS_DIR)/slacks_handoff_func_ss.tsv $(VIEWS_TEST_DIR)/slacks.tsv; then \
	  echo "views: the model check missed an arc moved by 10 ps"; exit 1; \
	else echo "views: the model check caught the moved arc"; fi

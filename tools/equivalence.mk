# Equivalence of the placed netlist with the RTL

# keep the Makefile's own first target as the default goal
equivalence_default_goal := $(.DEFAULT_GOAL)

EQUIVALENCE_DIR = build/equivalence$(GRADE)
EQUIVALENCE_NETLIST ?= $(RESULTS_DIR)/3_1_spares.v
EQUIVALENCE_SYNTHESIZED ?= $(RESULTS_DIR)/synth/itd.v
EQUIVALENCE_CLOCKS = adc_clk det_clk fab_clk
EQUIVALENCE_HELD_LOW = scan_en scan_mode
EQUIVALENCE_WALL = 600
# the engine count that synthesis was given, else the top's own default
EQUIVALENCE_PARAMETERS = $(if $(NUM_ENGINES),-G NUM_ENGINES=$(NUM_ENGINES))

# synthesis without clock gates
# The RTL is proved against this netlist and this netlist against the gated one, so the
# chain holds whatever it contains. It is built by the same script, inputs and thread
# count as the gated netlist, so every run proves the same pair of netlists and its flops
# keep the names by which the second job pairs them.
EQUIVALENCE_UNGATED_DIR = $(RESULTS_DIR)/synth_ungated
EQUIVALENCE_UNGATED = $(EQUIVALENCE_UNGATED_DIR)/itd.v
$(RESULTS_DIR)/synth_ungated.inputs: $(RESULTS_DIR)/synth.inputs tools/equivalence.mk
$(EQUIVALENCE_UNGATED): $(RESULTS_DIR)/synth_ungated.inputs
	@echo "make: synthesis without clock gates"
	@mkdir -p $(EQUIVALENCE_UNGATED_DIR)
	@CLOCK_GATING=off $(call synthesize,$(EQUIVALENCE_UNGATED_DIR),$(SDC_FILE),$(RTL_FILES))
EQUIVALENCE_STAGES = $(EQUIVALENCE_UNGATED_DIR)/hints

# netlist of the global placement with its spare cells
$(RESULTS_DIR)/3_1_netlist.inputs: $(RESULTS_DIR)/3_1_spares.odb flow/write_netlist.tcl flow/common.tcl \
  flow/settings.mk tools/tools.mk tools/equivalence.mk
$(RESULTS_DIR)/3_1_spares.v: $(RESULTS_DIR)/3_1_netlist.inputs
	@echo "make: netlist of the global placement"
	@$(call layout,flow/write_netlist.tcl,$(RESULTS_DIR)/3_1_netlist.log)

# check one job in the real folder: JOB
# eqcheck refuses a path through a symbolic link, and build/ may be one. Only exit 0 is a
# pass; 2 (no answer within the budget) fails like a difference.
equivalence_job = cd "$$(realpath $(EQUIVALENCE_DIR))" && rm -f $(1).json $(1).log \
  && eqcheck --config $(1).yaml 2>&1 | tee $(1).out

.PHONY: ci-equivalence
ci-equivalence: $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_SYNTHESIZED) $(EQUIVALENCE_UNGATED)
	@echo "make: equivalence of the placed netlist with the RTL"
	@mkdir -p $(EQUIVALENCE_DIR)/inputs
	@echo "equivalence: reference from the RTL"
	@gatesyn ref --top $(DESIGN_NAME) $(EQUIVALENCE_PARAMETERS) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@python3 tools/equivalence_job.py --folder "$$(realpath $(EQUIVALENCE_DIR))" \
	  --ungated $(EQUIVALENCE_UNGATED) --synthesized $(EQUIVALENCE_SYNTHESIZED) --placed $(EQUIVALENCE_NETLIST) --spare-prefix $(SPARE_PREFIX) \
	  --stages "$$(realpath $(EQUIVALENCE_STAGES))" --liberty $(SLOW_LIB_FILES) \
	  --clock $(EQUIVALENCE_CLOCKS) --hold-low $(EQUIVALENCE_HELD_LOW) --threads $(THREADS) --wall $(EQUIVALENCE_WALL)
	@echo "equivalence: RTL against the netlist without clock gates"
	@$(call equivalence_job,rtl_ungated)
	@echo "equivalence: netlist without clock gates against the synthesized netlist"
	@$(call equivalence_job,ungated_synthesized)
	@echo "equivalence: synthesized against the placed netlist"
	@$(call equivalence_job,synthesized_placed)
	@echo "equivalence: the placed netlist $(EQUIVALENCE_NETLIST) matches the RTL"

.DEFAULT_GOAL := $(equivalence_default_goal)

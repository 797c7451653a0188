# Command lines of the project's own checks

# Rules in this file come ahead of the Makefile's, so the default goal is named here.
.DEFAULT_GOAL := all

OWN_DIR ?= build/own$(GRADE)
OWN_THREADS = 4
OWN_FLOORPLAN_DB ?= $(RESULTS_DIR)/2_1_floorplan.odb
OWN_ROUTED_DB ?= $(RESULTS_DIR)/6_final.odb
OWN_ROUTED_DEF ?= $(RESULTS_DIR)/6_final.def
OWN_NETLIST ?= $(RESULTS_DIR)/6_final.v
OWN_FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_1_floorplan.def
OWN_SPARES_DEF ?= $(RESULTS_DIR)/3_1_spares.def
OWN_SYNTH_NETLIST ?= $(NETLIST)
# spares that a metal-only fix takes, one name a line; none in this release
OWN_USED_SPARES ?=
OWN_RTL_DIR ?= rtl
OWN_TARGETS = own-clock own-hold own-hold-area own-slvt own-utilization own-scan own-reset own-reset-netlist \
  own-spares
OWN_RESULTS = $(OWN_DIR)/results

.PHONY: own-checks own-checks-test $(OWN_TARGETS)

# measure with the router: DATABASE, CORNER, MODE, TABLE, SCRIPT
# A failed run leaves no table, and the judge that follows then fails on it.
own_measure = OWN_DB=$(1) OWN_CORNER=$(2) OWN_MODE=$(3) OWN_OUT=$(4) \
  laypnr -exit -no_splash -threads $(OWN_THREADS) -log $(4).log $(5) | { grep --line-buffered '^own: ' || true; } \
  || { tail -5 $(4).log; rm -f $(4); }

# simulate a prepared bench: FOLDER, TOP, OPTIONS, PREFIX; sets status
own_simulate = poppy sim -f $(1)/files.f --top $(2) $(3) --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) \
  > $(1)/sim.log 2>&1; status=$$?; grep '^$(4): ' $(1)/sim.log; [ $$status -eq 0 ] || tail -5 $(1)/sim.log

# judge and add the result lines to the check's record: NAME, COMMAND
own_judge = mkdir -p $(OWN_RESULTS); $(2) | tee -a $(OWN_RESULTS)/$(1).txt

# clock skew, insertion delay and the det_clk and fab_clk match at SS and FF, with the
# registers behind the inferred gates and the smoother's gate measured apart
own-clock:
	@rm -f $(OWN_RESULTS)/clock.txt
	@echo "own: clock tree of $(OWN_ROUTED_DB)"
	@mkdir -p $(OWN_DIR)
	@for corner in SS FF; do for mode in func shift; do \
	  $(call own_measure,$(OWN_ROUTED_DB),$$corner,$$mode,$(OWN_DIR)/clock_$${mode}_$$corner.tsv,scripts/clock_arrivals.tcl); \
	  done; done
	@$(call own_judge,clock,python3 scripts/clock_figures.py --modes "func shift" --corners "SS FF" \
	  $(OWN_DIR)/clock_func_SS.tsv $(OWN_DIR)/clock_shift_SS.tsv $(OWN_DIR)/clock_func_FF.tsv $(OWN_DIR)/clock_shift_FF.tsv)

# hold at SS, TT and FF in both modes, against the margins at registers, gate enables and
# memory pins, and the gating setup at SS
own-hold:
	@rm -f $(OWN_RESULTS)/hold.txt
	@echo "own: hold of $(OWN_ROUTED_DB)"
	@mkdir -p $(OWN_DIR)
	@for corner in SS TT FF; do for mode in func shift; do \
	  $(call own_measure,$(OWN_ROUTED_DB),$$corner,$$mode,$(OWN_DIR)/hold_$${mode}_$$corner.tsv,scripts/hold_slack.tcl); \
	  done; done
	@$(call own_judge,hold,python3 scripts/hold_figures.py --modes "func shift" --corners "SS TT FF" \
	  $(foreach corner,SS TT FF,$(foreach mode,func shift,$(OWN_DIR)/hold_$(mode)_$(corner).tsv)))

# hold cells as a share of standard-cell area, and the SLVT share
own-hold-area:
	@rm -f $(OWN_RESULTS)/hold_area.txt
	@$(call own_judge,hold_area,python3 scripts/cell_shares.py --check hold $(OWN_ROUTED_DEF))

own-slvt:
	@rm -f $(OWN_RESULTS)/slvt.txt
	@$(call own_judge,slvt,python3 scripts/cell_shares.py --check slvt $(OWN_ROUTED_DEF))

# starting utilization at the floorplan, with the spare cells of the final layout
own-utilization:
	@rm -f $(OWN_RESULTS)/utilization.txt
	@echo "own: utilization of $(OWN_FLOORPLAN_DB)"
	@mkdir -p $(OWN_DIR)
	@$(call own_measure,$(OWN_FLOORPLAN_DB),-,-,$(OWN_DIR)/floorplan.tsv,scripts/floorplan_area.tcl)
	@$(call own_judge,utilization,python3 scripts/utilization_figures.py $(if $(filter 1,$(CORE_FROZEN)),--frozen-outline) \
	  --spares $(OWN_ROUTED_DEF) --spare-prefix $(SPARE_PREFIX) $(OWN_DIR)/floorplan.tsv)

# scan shift through every chain of the netlist
own-scan:
	@rm -f $(OWN_RESULTS)/scan.txt
	@$(call own_judge,scan,python3 scripts/scan_shift.py bench --netlist $(OWN_NETLIST) --spare-prefix $(SPARE_PREFIX) --out $(OWN_DIR)/scan)
	@$(call own_simulate,$(OWN_DIR)/scan,scan_shift_tb,-nospecify,scan_shift); \
	$(call own_judge,scan,python3 scripts/scan_shift.py judge --out $(OWN_DIR)/scan --sim-exit $$status)

# control outputs after reset from an all-X start, RTL and netlist
own-reset:
	@rm -f $(OWN_RESULTS)/reset.txt
	@$(call own_judge,reset,python3 scripts/reset_check.py bench --rtl $(OWN_RTL_DIR) --out $(OWN_DIR)/reset)
	@$(call own_simulate,$(OWN_DIR)/reset,reset_check_tb,,reset_check); \
	$(call own_judge,reset,python3 scripts/reset_check.py judge --out $(OWN_DIR)/reset --sim-exit $$status)

own-reset-netlist:
	@rm -f $(OWN_RESULTS)/reset_netlist.txt
	@$(call own_judge,reset_netlist,python3 scripts/reset_check.py bench --netlist $(OWN_NETLIST) \
	  --out $(OWN_DIR)/reset_netlist)
	@$(call own_simulate,$(OWN_DIR)/reset_netlist,reset_check_tb,-nospecify,reset_check); \
	$(call own_judge,reset_netlist,python3 scripts/reset_check.py judge --netlist $(OWN_NETLIST) \
	  --out $(OWN_DIR)/reset_netlist --sim-exit $$status)

# spare cells of the final layout, against the regions of the floorplan and the places
# where the spares stage set them
own-spares:
	@rm -f $(OWN_RESULTS)/spares.txt
	@$(call own_judge,spares,python3 scripts/spare_check.py --def $(OWN_ROUTED_DEF) --netlist $(OWN_NETLIST) \
	  --floorplan $(OWN_FLOORPLAN_DEF) --created $(OWN_SPARES_DEF) --synthesized $(OWN_SYNTH_NETLIST) \
	  $(if $(OWN_USED_SPARES),--used $(OWN_USED_SPARES)) --settings flow/settings.mk)

# every own check, each run even where an earlier one fails
own-checks:
	@rm -rf $(OWN_RESULTS)
	@failed=0; for check in $(OWN_TARGETS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	echo "own: results"; cat $(OWN_RESULTS)/*.txt | grep '^OWN '; \
	echo "own: $$failed of $(words $(OWN_TARGETS)) checks failed"; [ $$failed -eq 0 ]

# each own check seen to fail on a bad input
own-checks-test:
	@python3 scripts/test_own_checks.py --out $(OWN_DIR)/test --placed $(RESULTS_DIR)/3_2_place.odb \
	  --netlist $(OWN_NETLIST) --routed-def $(OWN_ROUTED_DEF) --floorplan-def $(OWN_FLOORPLAN_DEF) \
	  --spare-prefix $(SPARE_PREFIX)

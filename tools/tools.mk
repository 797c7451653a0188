# Tool command lines of the flow

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1)

# the flow's own progress lines
PROGRESS = grep --line-buffered -E '^(synth|floorplan|scan|pdn|place|timing|check|flow): ' || true

# synthesize OUT_DIR, SDC, SOURCES
synthesize = gatesyn tools/synth.tcl $(1) $(or $(NUM_ENGINES),-) $(THREADS) $(2) $(3) 2> $(1)/synth.log \
  | tee -a $(1)/synth.log | { $(PROGRESS); } || { tail -20 $(1)/synth.log; exit 1; }

# run a layout stage: SCRIPT, LOG
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) | { $(PROGRESS); } \
  || { tail -20 $(2); exit 1; }

# progress lines of the clock tree, routing and final stages too
PROGRESS = grep --line-buffered -E '^(synth|floorplan|scan|pdn|place|spares|timing|check|flow|cts|route|eco|final): ' || true

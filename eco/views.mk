# Hand-off views of a fix's final database, by the rules of the base's views

include flow/settings.mk
include tools/tools.mk
include tools/views.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

$(RESULTS_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

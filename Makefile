# ==============================================================================
# Makefile: build, test and sign-off of the remapper
# ==============================================================================

SHELL   := /bin/bash
SIGNOFF := signoff run signoff/remapper.toml

.PHONY: all test model ci early signoff handoff clean picture
all: test

include flow/flow.mk
include flow/backend.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# The test command: lock, design rules, every bench run, coverage and mutants
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-test

# Murphi models of the region protocol and the lookup pipeline, outside CI
model:
	bash model/run.sh

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

early: stitch
	$(SIGNOFF) --early $(FLOW_BUILD)/stitch.odb --out build/signoff-early

ci: test flow-ci early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every result from the committed files to GDS and the hand-off views, then
# the project's own checks and the whole sign-off run. A check that fails
# does not stop the others, and the target fails at the end.
SIGNOFF_NETLIST := $(FLOW_BUILD)/$(LAYOUT).v

# Further arguments of the whole sign-off run, such as --record, which
# writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: gds views
	@status=0; \
	$(MAKE) --no-print-directory -k check-backend || status=1; \
	tclsh scripts/check_no_256x128.tcl $(FLOW_BUILD)/synth.v $(SIGNOFF_NETLIST) $(FLOW_BUILD)/$(LAYOUT).gds || status=1; \
	NETLIST=$(SIGNOFF_NETLIST) bash scripts/scan_shift_sim.sh || status=1; \
	NETLIST=$(SIGNOFF_NETLIST) bash scripts/four_state_sim.sh || status=1; \
	$(SIGNOFF) -D build=$(FLOW_BUILD) -D layout=$(LAYOUT) --out build/signoff-full $(SIGNOFF_ARGS) || status=1; \
	exit $$status

handoff: views

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------

clean:
	rm -rf build/*

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

PICTURE_DB ?= $(FLOW_BUILD)/dplace.odb

picture:
	DB=$(PICTURE_DB) BOXES=$(FLOW_BUILD)/picture.boxes openroad -exit -no_init -no_splash scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW_BUILD)/picture.boxes runs/layout_placed.png

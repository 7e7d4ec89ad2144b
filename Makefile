# Bubaque-IRX

FLOW := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all model cases bench mutants synth floorplan place checks picture early ci signoff own_checks gds handoff

all: place checks

# Own checks of the chip's netlist
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk

# Run the model's known-answer tests
model:
	python3 -m unittest model/test_model.py

# Regenerate the testbench cases from the model
cases:
	python3 tb/gen_cases.py

# Run the testbench and the mutation check
bench:
	signoff run signoff/irx_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/irx_top.toml --only mutants --out build/signoff/mutants

# Build the layout stage by stage
synth floorplan place picture gds:
	$(FLOW) $@

# Hold the placed design to its constraints, floorplan and scan targets
checks:
	$(FLOW) check_placed check_floorplan check_floorplan_bads

# Build the chip to GDS, run the whole sign-off and then the project's own checks.
# RECORD=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/irx_top-rev135
signoff: gds
	status=0; \
	signoff run signoff/irx_top.toml --out $(SIGNOFF_OUT) $(RECORD) || status=1; \
	tests/own_checks.sh || status=1; \
	exit $$status

own_checks:
	tests/own_checks.sh

# Build the hand-off views of one revision into build/handoff/REV (REV=rev135 or rev140).
# HANDOFF_ODB, HANDOFF_GDS, HANDOFF_SPEF and CORE_PERIOD replace the revision's defaults.
handoff:
	$(FLOW) handoff

early: place
	signoff run signoff/irx_top.toml --early build/irx_top/placed.odb --out build/signoff/early

ci:
	.ci/run

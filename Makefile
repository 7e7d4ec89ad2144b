# Bubaque-IRX

FLOW := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all model cases bench mutants synth floorplan place checks picture early ci

all: place checks

# Run the model's known-answer tests
model:
	python3 -m unittest model/test_model.py

# Regenerate the testbench cases from the model
cases:
	python3 tb/gen_cases.py

# Run the testbench and the mutation check
bench:
	signoff run signoff/irx_top.toml --only lock,design,bench

mutants:
	signoff run signoff/irx_top.toml --only mutants

# Build the layout stage by stage
synth floorplan place picture:
	$(FLOW) $@

# Hold the placed design to its constraints, floorplan and scan targets
checks:
	$(FLOW) check_placed check_floorplan check_floorplan_bad

early: place
	signoff run signoff/irx_top.toml --early build/irx_top/placed.odb

ci:
	.ci/run

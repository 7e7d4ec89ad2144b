# Scan shift simulation

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NETLIST ?= build/irx_top/final.v
SCAN_ODB ?= build/irx_top/cts.odb

.PHONY: scan_shift scan_shift_bad scan_netlist

# Shift a pseudo-random pattern through every chain of the netlist
scan_shift:
	python3 $(SCAN_ROOT)/tests/scan/run_scan_shift.py $(NETLIST) --build $(SCAN_ROOT)/build/scan/shift

# Show the check failing on chain 2 once it is fed from chain 3
scan_shift_bad:
	python3 $(SCAN_ROOT)/tests/scan/run_scan_shift.py $(NETLIST) --build $(SCAN_ROOT)/build/scan/broken \
	  --case $(SCAN_ROOT)/tests/cases/scan_broken_chain.py --expect-fail 2

# Write a netlist of the clock-tree database, to run the check before routing
scan_netlist:
	mkdir -p $(SCAN_ROOT)/build/scan
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_ROOT)/build/scan/cts.v openroad -exit $(SCAN_ROOT)/tests/scan/write_netlist.tcl

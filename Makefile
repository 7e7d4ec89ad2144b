# Bubaque-IRX

FLOW := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all model cases bench mutants synth floorplan place checks picture early ci signoff own_checks gds handoff

all: place checks

# Own checks of the chip's netlist
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tests/bench/bench.mk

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

# Build both revisions and sign each off whole, then run the project's own
# checks: rev135 to GDS; the sign-off's extraction of rev135 alone
# (build/signoff/irx_top-rev135-spef), whose parasitics the timing ECO of
# rev140 starts from; rev135's whole sign-off at 7 cores beside that round
# (8 threads); then rev140's sign-off. Once both are done, the SPEF of each
# corner that the round read must equal the one of rev135's whole sign-off
# but for its *DATE line, or the run fails.
# RECORD=--record writes the runs' figures to runs/signoff.csv.
# The 140 MHz round: every net routed again, the clock and port nets along
# rev135's global routes, setup repaired with a margin of 0.15 ns and
# hold with 0.1 ns, drivers over 200 fF raised so that the new routes stay
# under 300 fF, slow sg13g2_buf_1/2 raised and none added; a diode that the
# antenna repair on the new global routes puts on a clock net comes off
# again, and a size-1 driver over the bar with no stronger size (the hold
# delay cells) gets a buffer (round 4). The global router gets 60 rounds and
# leaves what overflow remains to the detailed router, as rev135's fourth
# round needed with the clock trunk at double width and spacing, and a
# driver of any size with no stronger size over 450 fF gets a buffer
# (round 5). Round 6 raises every driver over 160 fF and buffers the
# top-size ones over 360 fF and the SRAM outputs over 45 fF, adds no
# sg13g2_buf_1 or sg13g2_buf_2 and no delay cell outside the hold repair
# (round 5's fanout repair put an sg13g2_buf_2 on a die-wide net), and takes
# a diode that the antenna rounds after detailed routing put on a clock net
# off again and routes that net anew (round 5 left one). Round 7, on the
# sixth closure layout, gives every net whose cells and pins are unchanged
# its global route of rev135 back before detailed routing, so that the nets
# that the round judged under its bars keep near their extraction: in the
# 135 MHz trial round with that setting (runs/closure-rev135-6.rst), 351
# of the 489 port read-data nets with the same pins and half perimeter kept
# their routed length within 1% and 2 grew by more than half, against 119
# of 483 and 11 in the trial round without it. Round 8 judges each driver
# against the same share of its own limit in the slow Liberty as 160 fF is of
# a size-1 cell's 300 fF, as the sixth 135 MHz round does.
REV140_ECO := ECO_SCRIPT=eco_rev140.tcl CORE_PERIOD=7.143 ECO_FULL_ROUTE=1 ECO_KEEP_CLOCK_GUIDES=1 ECO_KEEP_SIGNAL_GUIDES=1 ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.1 \
  ECO_WEAK_SLEW=0.75 ECO_BUFFER_SLEW=0.75 "ECO_DONT_USE=sg13g2_buf_1 sg13g2_buf_2" ECO_NO_DELAY_BUFFERS=1 \
  ECO_UPSIZE_CAP_LIMIT=0.16 ECO_UPSIZE_CAP_FRACTION=0.5333 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_DROP_CLOCK_DIODES=1 ECO_CAP_ISOLATE=1 \
  ECO_CAP_ISOLATE_TOP=0.36 ECO_CAP_ISOLATE_MACRO=1 ECO_CAP_ISOLATE_MACRO_BAR=0.045 ECO_CLOCK_DIODE_ROUTES=3 \
  ECO_GRT_FULL_ROUNDS=60 ECO_GRT_ALLOW_CONGESTION=1
IRX_SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
IRX_REV135_SPEF := build/signoff/irx_top-rev135-spef/parasitics
signoff: gds
	@status=0; mkdir -p build/signoff; \
	echo "signoff: rev135's extraction alone, build/signoff/irx_top-rev135-spef"; \
	signoff run signoff/irx_top.toml --only parasitics --out build/signoff/irx_top-rev135-spef || status=1; \
	for corner in $(IRX_SIGNOFF_CORNERS); do \
	  test -s $(IRX_REV135_SPEF)/$$corner.spef || { echo "signoff: FAIL no SPEF $(IRX_REV135_SPEF)/$$corner.spef"; status=1; }; \
	done; \
	echo "signoff: rev135's sign-off (7 cores, log build/signoff/irx_top-rev135.log) beside rev140's timing ECO"; \
	signoff run signoff/irx_top.toml -j 7 --out build/signoff/irx_top-rev135 $(RECORD) > build/signoff/irx_top-rev135.log 2>&1 & rev135=$$!; \
	$(FLOW) eco $(REV140_ECO) ECO_SPEF_DIR=$(IRX_REV135_SPEF) || status=1; \
	wait $$rev135 || status=1; \
	cat build/signoff/irx_top-rev135.log; \
	for corner in $(IRX_SIGNOFF_CORNERS); do \
	  sed 3d $(IRX_REV135_SPEF)/$$corner.spef > build/signoff/eco_input.spef; \
	  sed 3d build/signoff/irx_top-rev135/parasitics/$$corner.spef > build/signoff/signoff.spef; \
	  if cmp -s build/signoff/eco_input.spef build/signoff/signoff.spef; then \
	    echo "signoff: $$corner SPEF of the ECO's input equals rev135's sign-off extraction"; \
	  else \
	    echo "signoff: FAIL $$corner SPEF of the ECO's input differs from rev135's sign-off extraction"; status=1; \
	  fi; \
	done; \
	rm -f build/signoff/eco_input.spef build/signoff/signoff.spef; \
	signoff run signoff/irx_top.toml -D rev=rev140 --out build/signoff/irx_top-rev140 $(RECORD) || status=1; \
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

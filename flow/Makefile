# Bubaque-IRX physical design

IRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
IRX_BUILD ?= $(IRX_ROOT)/build/irx_top
IRX_RTL ?= $(sort $(wildcard $(IRX_ROOT)/rtl/*.sv))
IRX_FLOW_DIR := $(IRX_ROOT)/flow/irx_top
IRX_CONFIG := $(IRX_FLOW_DIR)/config.mk
IRX_SDC := $(IRX_ROOT)/flow/constraints/irx_top.sdc
IRX_RESULTS := $(IRX_BUILD)/orfs/results/ihp-sg13g2/irx_top/base
IRX_LOGS := $(IRX_BUILD)/orfs/logs/ihp-sg13g2/irx_top/base
IRX_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(IRX_CONFIG) \
  WORK_HOME=$(IRX_BUILD)/orfs IRX_ROOT=$(IRX_ROOT) IRX_BUILD=$(IRX_BUILD) IRX_RTL="$(IRX_RTL)"
# routing.tcl is read at the floorplan too (FASTROUTE_TCL), but it only sets
# global routing resources, which placement does not use here
IRX_FLOORPLAN_TCL := $(addprefix $(IRX_FLOW_DIR)/,floorplan.tcl pads.tcl port_pins.tcl macros.tcl tapcell.tcl pdn.tcl scan.tcl tracks.tcl)
IRX_PLACE_TCL := $(addprefix $(IRX_FLOW_DIR)/,channel_density.tcl global_place.tcl stitch.tcl channels.tcl set_rc.tcl)
IRX_KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
IRX_KLAYOUT := env PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) KLAYOUT_PATH=$(IRX_KIT_KLAYOUT) HOME=$(IRX_BUILD)/klayout_home klayout -n sg13g2 -zz

# Settings of each stage, rewritten only when their content changes, so that an
# edit of one stage's settings redoes no earlier stage. Each make writes its
# own copy first, since CI runs several checks of one build at once.
IRX_SETTINGS_synth := ^export (PLATFORM|DESIGN_|VERILOG_FILES|SYNTH_|ABC_|REMOVE_ABC|DONT_USE|ADDITIONAL_|CORNERS|LIB_FILES)|^IRX_SRAM
IRX_SETTINGS_floorplan := ^export (IRX_ROUTING_TILE|IRX_STRIP_GAP|IRX_UTILIZATION|IRX_PLACE_GROWTH|IRX_RING_GAP|IRX_MOST_PADS|IRX_CHANNEL|IRX_WEST|MAKE_TRACKS|FASTROUTE_TCL|FOOTPRINT_TCL|TAPCELL_TCL|SKIP_REPAIR_TIE|DONT_BUFFER|POST_FLOORPLAN|MACRO_PLACEMENT|PDN_TCL)
IRX_SETTINGS_place := ^export (LAYER_PARASITICS_FILE|PLACE_DENSITY|GPL_|PRE_GLOBAL_PLACE|POST_GLOBAL_PLACE|PRE_DETAIL_PLACE|ENABLE_DPO)
IRX_SETTINGS_cts := ^export (IRX_SLEW_MARGIN|IRX_CAP_MARGIN|SKIP_BUFFER_REMOVAL|CTS_|PRE_CTS|POST_CTS|SKIP_CTS|HOLD_SLACK|SETUP_SLACK)
IRX_SETTINGS_route := ^export (PRE_GLOBAL_ROUTE|SKIP_INCREMENTAL|MAX_REPAIR_ANTENNAS|FILL_CELLS|MIN_ROUTING|MAX_ROUTING|DETAILED_ROUTE|SKIP_REPORT)

.PHONY: FORCE
$(IRX_BUILD)/settings/%.mk: FORCE
	@mkdir -p $(@D)
	@grep -E '$(IRX_SETTINGS_$*)' $(IRX_CONFIG) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "settings of stage $* changed"; fi

.PHONY: check_eco_paths check_eco_paths_bad synth outline floorplan place place_timing check_placed check_floorplan check_floorplan_bad picture \
  cts grt route finish final gds final_picture power_sources

synth: $(IRX_BUILD)/synth.v
outline: $(IRX_BUILD)/outline.mk
floorplan: $(IRX_BUILD)/floorplan.odb
place: $(IRX_BUILD)/placed.odb

# Synthesize
$(IRX_BUILD)/synth.v: $(IRX_RTL) $(IRX_FLOW_DIR)/synth_names.tcl $(IRX_BUILD)/settings/synth.mk
	mkdir -p $(IRX_BUILD)
	$(IRX_ORFS) clean_synth
	$(IRX_ORFS) synth
	cp $(IRX_RESULTS)/1_2_yosys.v $@
	cp $(IRX_RESULTS)/1_synth.odb $(IRX_BUILD)/synth.odb

# Size the die from the netlist
$(IRX_BUILD)/outline.mk: $(IRX_BUILD)/synth.v $(IRX_FLOW_DIR)/outline.tcl $(IRX_BUILD)/settings/floorplan.mk
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_FLOW_DIR)/outline.tcl RUN_LOG_NAME_STEM=2_0_outline \
	  IRX_SYNTH_ODB=$(IRX_BUILD)/synth.odb IRX_OUTLINE=$@

# Place pads and macros, build the grid. The constraints are copied for the
# flow's record only: with the synthesis buffers removed the floorplan does no
# timing repair, and placement is not timing driven.
$(IRX_BUILD)/floorplan.odb: $(IRX_BUILD)/outline.mk $(IRX_FLOORPLAN_TCL) $(IRX_BUILD)/settings/floorplan.mk
	cp $(IRX_SDC) $(IRX_RESULTS)/1_synth.sdc
	$(IRX_ORFS) do-floorplan
	cp $(IRX_RESULTS)/2_floorplan.odb $@

# Place and legalize the cells
$(IRX_BUILD)/placed.odb: $(IRX_BUILD)/floorplan.odb $(IRX_PLACE_TCL) $(IRX_BUILD)/settings/place.mk
	$(IRX_ORFS) do-place
	cp $(IRX_RESULTS)/3_place.odb $@
	cp $(IRX_RESULTS)/3_place.sdc $(IRX_BUILD)/placed.sdc

# Hold the placed design to the floorplan and scan targets
check_floorplan: $(IRX_BUILD)/placed.odb
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  IRX_CHECK_ODB=$(IRX_BUILD)/placed.odb

# Show the check failing on a spoilt floorplan with the message that the case
# must raise: CASE names a script in tests/cases, EXPECT another message.
# check_floorplan_bads runs every case.
IRX_FLOORPLAN_CASES := floorplan_turned_strip floorplan_not_square floorplan_low_utilization floorplan_pad_moved floorplan_strips_abut floorplan_row_at_strip floorplan_scan_in_cut tm2_close_lines
IRX_EXPECT_floorplan_turned_strip := is turned (R90)
IRX_EXPECT_floorplan_not_square := is not square
IRX_EXPECT_floorplan_low_utilization := FAIL utilization
IRX_EXPECT_floorplan_pad_moved := port res_valid has its pad u_pad_res_valid on the north edge, expected east
IRX_EXPECT_floorplan_strips_abut := pairs of strips stand closer than 1.8 um
IRX_EXPECT_floorplan_row_at_strip := rows come closer than 2.5 um to a strip edge
IRX_EXPECT_floorplan_scan_in_cut := 5 scan chains start at the scan inputs, expected 6
IRX_EXPECT_tm2_close_lines := TopMetal2 lines wider than 5 um run side by side closer than 5 um
CASE ?= floorplan_turned_strip
IRX_FLOORPLAN_ODB := $(or $(IRX_CHECK_ODB),$(IRX_BUILD)/placed.odb)

.PHONY: check_floorplan_bads
check_floorplan_bad: check_floorplan_bad_$(CASE)
check_floorplan_bads: $(addprefix check_floorplan_bad_,$(IRX_FLOORPLAN_CASES))
check_floorplan_bad_%: $(IRX_FLOORPLAN_ODB)
	@if $(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad_$* \
	  IRX_CHECK_ODB=$< IRX_CHECK_STAGE=$(IRX_CHECK_STAGE) IRX_CHECK_CASE=$(IRX_ROOT)/tests/cases/$*.tcl; then \
	  echo "check_floorplan_bad: the check passed $*"; exit 1; \
	fi
	@if grep '^FAIL' $(IRX_LOGS)/check_floorplan_bad_$*.log | grep -qF -- '$(or $(EXPECT),$(IRX_EXPECT_$*))'; then \
	  echo "check_floorplan_bad: the check failed on $* with '$(or $(EXPECT),$(IRX_EXPECT_$*))' as it must"; \
	else \
	  echo "check_floorplan_bad: the check failed on $* but not with '$(or $(EXPECT),$(IRX_EXPECT_$*))'"; exit 1; \
	fi

# Check the placed design for open constraints, illegal macros and open supplies in every mode
check_placed: $(IRX_BUILD)/placed.odb
	for mode in flow func shift; do \
	  $(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    IRX_CHECK_ODB=$(IRX_BUILD)/placed.odb SIGNOFF_MODE=$$mode || exit 1; \
	done

# Draw the final layout, with the clock nets
final_picture: $(IRX_BUILD)/final.png
$(IRX_BUILD)/final.png: $(IRX_BUILD)/final.odb $(IRX_FLOW_DIR)/picture.tcl
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=final_picture \
	  IRX_PICTURE_ODB=$< IRX_PICTURE_PNG=$@ IRX_PICTURE_CLOCKS=1

# Draw the placed layout
picture: $(IRX_BUILD)/placed.png
$(IRX_BUILD)/placed.png: $(IRX_BUILD)/placed.odb $(IRX_FLOW_DIR)/picture.tcl
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=picture \
	  IRX_PICTURE_ODB=$< IRX_PICTURE_PNG=$@

# Repair setup on the placed design to judge placed timing
place_timing: $(IRX_BUILD)/placed_timing.odb
$(IRX_BUILD)/placed_timing.odb: $(IRX_BUILD)/placed.odb $(IRX_FLOW_DIR)/place_timing.tcl
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_FLOW_DIR)/place_timing.tcl RUN_LOG_NAME_STEM=3_6_place_timing \
	  IRX_PLACED_ODB=$(IRX_BUILD)/placed.odb IRX_REPAIRED_ODB=$@ SIGNOFF_MODE=func
	for mode in func shift; do \
	  $(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_timing_$$mode \
	    IRX_CHECK_ODB=$@ SIGNOFF_MODE=$$mode || exit 1; \
	done

# Hold the paths that the timing ECO cannot fix to the 140 MHz period, and show the check failing at a period that is too short
check_eco_paths: $(IRX_BUILD)/placed_timing.odb
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_eco_paths.tcl RUN_LOG_NAME_STEM=check_eco_paths \
	  IRX_CHECK_ODB=$< SIGNOFF_MODE=func CORE_PERIOD=7.143

check_eco_paths_bad: $(IRX_BUILD)/placed_timing.odb
	@if $(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_eco_paths.tcl RUN_LOG_NAME_STEM=check_eco_paths_bad \
	  IRX_CHECK_ODB=$< SIGNOFF_MODE=func CORE_PERIOD=5.5; then \
	  echo "check_eco_paths_bad: the check passed at 5.5 ns"; exit 1; \
	else \
	  echo "check_eco_paths_bad: the check failed as it must"; \
	fi

# Build the clock trees on the setup-repaired placement, then repair setup and
# hold at the slow and fast corners
cts: $(IRX_BUILD)/cts.odb
$(IRX_BUILD)/cts.odb: $(IRX_BUILD)/placed_timing.odb $(IRX_SDC) $(wildcard $(IRX_FLOW_DIR)/*cts.tcl $(IRX_FLOW_DIR)/clock_*.tcl) $(IRX_BUILD)/settings/cts.mk
	cp $(IRX_BUILD)/placed_timing.odb $(IRX_RESULTS)/3_place.odb
	cp $(IRX_SDC) $(IRX_RESULTS)/3_place.sdc
	rm -f $(IRX_RESULTS)/4_*
	$(IRX_ORFS) do-cts
	cp $(IRX_RESULTS)/4_cts.odb $@

# Route globally; detailed routing starts only with no overflow
grt: $(IRX_BUILD)/grt.odb
$(IRX_BUILD)/grt.odb: $(IRX_BUILD)/cts.odb $(IRX_FLOW_DIR)/routing.tcl $(IRX_FLOW_DIR)/pre_grt.tcl $(IRX_BUILD)/settings/route.mk
	rm -f $(IRX_RESULTS)/5_*
	$(IRX_ORFS) do-5_1_grt
	cp $(IRX_RESULTS)/5_1_grt.odb $@

# Route in detail, repair antennas and place the fill cells
route: $(IRX_BUILD)/routed.odb
$(IRX_BUILD)/routed.odb: $(IRX_BUILD)/grt.odb
	$(IRX_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(IRX_RESULTS)/5_route.odb $@

# Write the flow's final database, netlist and GDS
finish: $(IRX_BUILD)/finished.odb
$(IRX_BUILD)/finished.odb: $(IRX_BUILD)/routed.odb
	rm -f $(IRX_RESULTS)/6_*
	$(IRX_ORFS) do-finish
	$(IRX_ORFS) do-gds
	cp $(IRX_RESULTS)/6_final.v $(IRX_BUILD)/finished.v
	cp $(IRX_RESULTS)/6_final.gds $(IRX_BUILD)/finished.gds
	cp $(IRX_RESULTS)/6_final.odb $@

# Repair the routed layout on its extracted parasitics, and balance its clock
# tree on them: the timing ECO stage at the 135 MHz period, in six rounds,
# each on the extraction of the one before and each routing every net again.
# The second takes two repeaters out of the core_clk trunk, raises the tree
# buffers on the latest sinks' paths and the drivers still over their
# capacitance limit, and buffers the weak gates. The third raises the slow
# sg13g2_buf_1 and sg13g2_buf_2 (the core reset's tree), raises drivers over
# 240 fF so that the new routes keep under 300 fF, and moves a clock sink far
# from its leaf buffer to a nearer leaf. The fourth gives that leaf's ninth
# sink to a leaf under it with 7, raises drivers over 200 fF, buffers those
# with no stronger size, routes the clock and port nets along their global
# routes and the clock trunk at double width and spacing.
# The fifth and sixth rounds, each at five threads (a round repeats exactly
# at a fixed thread count), add no sg13g2_buf_1 or sg13g2_buf_2 (the fourth
# round's fanout repair put one on the die-wide port-select net, 678 fF),
# take the hold delay cells out of use until the hold repair, buffer the SRAM
# outputs over 45 fF and the top-size drivers over 250 fF, and raise every
# other driver over 160 fF (fifth) and then 120 fF (sixth): nets under the
# bar on one extraction came out up to 2.6 times as long on the next full
# route (u_port_a1_s2 rdata[16], 124 fF on the fourth round's extraction,
# 321 fF against 300 fF after the fifth). The sixth round judges each driver
# against 0.4 of its own limit in the slow Liberty (120 fF for size 1, 960 fF
# for sg13g2_buf_8), at twelve threads: with the one bar of 120 fF for every
# driver it had raised 1,330 sg13g2_buf_8 to sg13g2_buf_16, and the layout
# came to 56.5% utilization against 53% within 3 points. The seventh round
# moves the clock sinks over 0.22 ns of slew at slow to a nearer leaf,
# gated trees included (one cordic register hung 775 um from its leaf, at
# 151.75 ps at typ against 150 ps), with the sixth round's settings, and
# gives every untouched net its global route back (ECO_KEEP_SIGNAL_GUIDES).
IRX_ECO_135_LATE := CORE_PERIOD=7.407 ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.1 ECO_BALANCE_CLOCK=0 ECO_LOCK_UNCHANGED=1 \
  ECO_MAX_WIRE_LENGTH=800 ECO_FULL_ROUTE=1 ECO_WEAK_SLEW=0.75 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_BUFFER_SLEW=0.75 \
  "ECO_DONT_USE=sg13g2_buf_1 sg13g2_buf_2" ECO_NO_DELAY_BUFFERS=1 ECO_KEEP_CLOCK_GUIDES=1 ECO_DROP_CLOCK_DIODES=1 \
  ECO_CAP_ISOLATE=1 ECO_CAP_ISOLATE_MACRO=1 ECO_CAP_ISOLATE_MACRO_BAR=0.045 ECO_CLOCK_DIODE_ROUTES=3 \
  ECO_GRT_FULL_ROUNDS=60 ECO_GRT_ALLOW_CONGESTION=1
# Every round then fills its layout again in a session of its own
# (flow/eco_refill.tcl), which fails on any row site left empty; only the
# seventh round's stamp depends on that script, since each round takes the
# fill of the one before out first.
# Each round ends in a stamp in its own folder, so that a build stopped in a
# later round starts again there; the commands and their order are those of
# the one rule that these rules replace (commit b221087).
IRX_ECO_SCRIPTS := $(addprefix $(IRX_ROOT)/flow/,eco.tcl eco_repair.tcl extract.tcl balance_clock.tcl)
final: $(IRX_BUILD)/final.odb
$(IRX_BUILD)/eco/round.done: $(IRX_BUILD)/finished.odb $(IRX_ECO_SCRIPTS)
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile extract IRX_BUILD=$(IRX_BUILD) \
	  IRX_EXTRACT_ODB=$(IRX_BUILD)/finished.odb IRX_EXTRACT_DIR=$(IRX_BUILD)/parasitics
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile balance IRX_BUILD=$(IRX_BUILD) \
	  IRX_BALANCE_ODB=$(IRX_BUILD)/finished.odb IRX_BALANCE_SPEF=$(IRX_BUILD)/parasitics/slow_1p08V_125C.spef \
	  IRX_BALANCE_OUT=$(IRX_BUILD)/clock_changes.tcl
	rm -rf $(IRX_BUILD)/eco
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile eco IRX_BUILD=$(IRX_BUILD) \
	  ECO_IN=$(IRX_BUILD)/finished.odb ECO_SPEF_DIR=$(IRX_BUILD)/parasitics ECO_OUT=$(IRX_BUILD)/eco \
	  CORE_PERIOD=7.407 ECO_SETUP_MARGIN=0.3 ECO_BALANCE_CLOCK=0 ECO_LOCK_UNCHANGED=0 \
	  ECO_CLOCK_SCRIPT=$(IRX_BUILD)/clock_changes.tcl ECO_MAX_WIRE_LENGTH=800 ECO_FULL_ROUTE=1 ECO_UPSIZE_OVER_CAP=0
	touch $@
$(IRX_BUILD)/eco2/round.done: $(IRX_BUILD)/eco/round.done $(IRX_ECO_SCRIPTS)
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile extract IRX_BUILD=$(IRX_BUILD) \
	  IRX_EXTRACT_ODB=$(IRX_BUILD)/eco/final.odb IRX_EXTRACT_DIR=$(IRX_BUILD)/eco_parasitics
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile balance IRX_BUILD=$(IRX_BUILD) \
	  IRX_BALANCE_ODB=$(IRX_BUILD)/eco/final.odb IRX_BALANCE_SPEF=$(IRX_BUILD)/eco_parasitics/slow_1p08V_125C.spef \
	  IRX_BALANCE_OUT=$(IRX_BUILD)/clock_changes2.tcl IRX_BALANCE_LATEST_PATH=1 \
	  IRX_BALANCE_TRUNK_DROP="clktree_core_trunk_1 clktree_core_trunk_3"
	rm -rf $(IRX_BUILD)/eco2
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile eco IRX_BUILD=$(IRX_BUILD) \
	  ECO_IN=$(IRX_BUILD)/eco/final.odb ECO_SPEF_DIR=$(IRX_BUILD)/eco_parasitics ECO_OUT=$(IRX_BUILD)/eco2 \
	  CORE_PERIOD=7.407 ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.1 ECO_BALANCE_CLOCK=0 ECO_LOCK_UNCHANGED=1 \
	  ECO_CLOCK_SCRIPT=$(IRX_BUILD)/clock_changes2.tcl ECO_MAX_WIRE_LENGTH=800 ECO_FULL_ROUTE=1 ECO_WEAK_SLEW=0.75
	touch $@
$(IRX_BUILD)/eco3/round.done: $(IRX_BUILD)/eco2/round.done $(IRX_ECO_SCRIPTS)
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile extract IRX_BUILD=$(IRX_BUILD) \
	  IRX_EXTRACT_ODB=$(IRX_BUILD)/eco2/final.odb IRX_EXTRACT_DIR=$(IRX_BUILD)/eco2_parasitics
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile balance IRX_BUILD=$(IRX_BUILD) \
	  IRX_BALANCE_ODB=$(IRX_BUILD)/eco2/final.odb IRX_BALANCE_SPEF=$(IRX_BUILD)/eco2_parasitics/slow_1p08V_125C.spef \
	  IRX_BALANCE_OUT=$(IRX_BUILD)/clock_changes3.tcl IRX_BALANCE_MOVE_SLEW=0.22 IRX_BALANCE_SINKS_ONLY=1
	rm -rf $(IRX_BUILD)/eco3
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile eco IRX_BUILD=$(IRX_BUILD) \
	  ECO_IN=$(IRX_BUILD)/eco2/final.odb ECO_SPEF_DIR=$(IRX_BUILD)/eco2_parasitics ECO_OUT=$(IRX_BUILD)/eco3 \
	  CORE_PERIOD=7.407 ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.1 ECO_BALANCE_CLOCK=0 ECO_LOCK_UNCHANGED=1 \
	  ECO_CLOCK_SCRIPT=$(IRX_BUILD)/clock_changes3.tcl ECO_MAX_WIRE_LENGTH=800 ECO_FULL_ROUTE=1 ECO_WEAK_SLEW=0.75 \
	  ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_UPSIZE_CAP_LIMIT=0.24 ECO_BUFFER_SLEW=0.75 ECO_DONT_USE=sg13g2_buf_1
	touch $@
$(IRX_BUILD)/eco4/round.done: $(IRX_BUILD)/eco3/round.done $(IRX_ECO_SCRIPTS)
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile extract IRX_BUILD=$(IRX_BUILD) \
	  IRX_EXTRACT_ODB=$(IRX_BUILD)/eco3/final.odb IRX_EXTRACT_DIR=$(IRX_BUILD)/eco3_parasitics
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile balance IRX_BUILD=$(IRX_BUILD) \
	  IRX_BALANCE_ODB=$(IRX_BUILD)/eco3/final.odb IRX_BALANCE_SPEF=$(IRX_BUILD)/eco3_parasitics/slow_1p08V_125C.spef \
	  IRX_BALANCE_OUT=$(IRX_BUILD)/clock_changes4.tcl IRX_BALANCE_SINKS_ONLY=1 IRX_BALANCE_FANOUT_REPAIR=1
	rm -rf $(IRX_BUILD)/eco4
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile eco IRX_BUILD=$(IRX_BUILD) \
	  ECO_IN=$(IRX_BUILD)/eco3/final.odb ECO_SPEF_DIR=$(IRX_BUILD)/eco3_parasitics ECO_OUT=$(IRX_BUILD)/eco4 \
	  CORE_PERIOD=7.407 ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.1 ECO_BALANCE_CLOCK=0 ECO_LOCK_UNCHANGED=1 \
	  ECO_CLOCK_SCRIPT=$(IRX_BUILD)/clock_changes4.tcl ECO_MAX_WIRE_LENGTH=800 ECO_FULL_ROUTE=1 ECO_WEAK_SLEW=0.75 \
	  ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_UPSIZE_CAP_LIMIT=0.2 ECO_BUFFER_SLEW=0.75 ECO_DONT_USE=sg13g2_buf_1 \
	  ECO_KEEP_CLOCK_GUIDES=1 ECO_DROP_CLOCK_DIODES=1 ECO_CAP_ISOLATE=1 ECO_CAP_ISOLATE_TOP=0.45 \
	  ECO_CLOCK_NDR=150 ECO_GRT_FULL_ROUNDS=60 ECO_GRT_ALLOW_CONGESTION=1
	touch $@
$(IRX_BUILD)/eco5/round.done: $(IRX_BUILD)/eco4/round.done $(IRX_ECO_SCRIPTS)
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile extract IRX_BUILD=$(IRX_BUILD) NUM_CORES=4 \
	  IRX_EXTRACT_ODB=$(IRX_BUILD)/eco4/final.odb IRX_EXTRACT_DIR=$(IRX_BUILD)/eco4_parasitics
	rm -rf $(IRX_BUILD)/eco5
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile eco IRX_BUILD=$(IRX_BUILD) NUM_CORES=5 \
	  ECO_IN=$(IRX_BUILD)/eco4/final.odb ECO_SPEF_DIR=$(IRX_BUILD)/eco4_parasitics ECO_OUT=$(IRX_BUILD)/eco5 \
	  $(IRX_ECO_135_LATE) ECO_UPSIZE_CAP_LIMIT=0.16 ECO_CAP_ISOLATE_TOP=0.25
	touch $@
$(IRX_BUILD)/eco6/round.done: $(IRX_BUILD)/eco5/round.done $(IRX_ECO_SCRIPTS)
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile extract IRX_BUILD=$(IRX_BUILD) NUM_CORES=4 \
	  IRX_EXTRACT_ODB=$(IRX_BUILD)/eco5/final.odb IRX_EXTRACT_DIR=$(IRX_BUILD)/eco5_parasitics
	rm -rf $(IRX_BUILD)/eco6
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile eco IRX_BUILD=$(IRX_BUILD) NUM_CORES=12 \
	  ECO_IN=$(IRX_BUILD)/eco5/final.odb ECO_SPEF_DIR=$(IRX_BUILD)/eco5_parasitics ECO_OUT=$(IRX_BUILD)/eco6 \
	  $(IRX_ECO_135_LATE) ECO_UPSIZE_CAP_LIMIT=0.12 ECO_UPSIZE_CAP_FRACTION=0.4 ECO_CAP_ISOLATE_TOP=0.25
	touch $@
$(IRX_BUILD)/eco7/round.done: $(IRX_BUILD)/eco6/round.done $(IRX_ECO_SCRIPTS) $(IRX_ROOT)/flow/eco_refill.tcl
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile extract IRX_BUILD=$(IRX_BUILD) NUM_CORES=4 \
	  IRX_EXTRACT_ODB=$(IRX_BUILD)/eco6/final.odb IRX_EXTRACT_DIR=$(IRX_BUILD)/eco6_parasitics
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile balance IRX_BUILD=$(IRX_BUILD) \
	  IRX_BALANCE_ODB=$(IRX_BUILD)/eco6/final.odb IRX_BALANCE_SPEF=$(IRX_BUILD)/eco6_parasitics/slow_1p08V_125C.spef \
	  IRX_BALANCE_OUT=$(IRX_BUILD)/clock_changes5.tcl IRX_BALANCE_MOVE_SLEW=0.22 IRX_BALANCE_SINKS_ONLY=1 IRX_BALANCE_MOVE_GATED=1
	rm -rf $(IRX_BUILD)/eco7
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile eco IRX_BUILD=$(IRX_BUILD) NUM_CORES=12 \
	  ECO_IN=$(IRX_BUILD)/eco6/final.odb ECO_SPEF_DIR=$(IRX_BUILD)/eco6_parasitics ECO_OUT=$(IRX_BUILD)/eco7 \
	  $(IRX_ECO_135_LATE) ECO_UPSIZE_CAP_LIMIT=0.12 ECO_UPSIZE_CAP_FRACTION=0.4 ECO_CAP_ISOLATE_TOP=0.25 \
	  ECO_CLOCK_SCRIPT=$(IRX_BUILD)/clock_changes5.tcl ECO_KEEP_SIGNAL_GUIDES=1
	touch $@
$(IRX_BUILD)/final.odb: $(IRX_BUILD)/eco7/round.done
	cp $(IRX_BUILD)/eco7/final.v $(IRX_BUILD)/final.v
	cp $(IRX_BUILD)/eco7/flow.gds $(IRX_BUILD)/flow.gds
	cp $(IRX_BUILD)/eco7/final.odb $@

# Add the kit's seal ring, then the chip's own fill of Activ, GatPoly and Metal1
# to TopMetal2 in the top cell. The kit's filler.py is not used: its Activ and
# poly fill does not end in reasonable time on this die, and its metal fill
# leaves windows of the core under 25 %.
gds: $(IRX_BUILD)/final.gds
$(IRX_BUILD)/final.gds: $(IRX_BUILD)/final.odb $(IRX_ROOT)/flow/fill.py
	mkdir -p $(IRX_BUILD)/klayout_home
	$(IRX_KLAYOUT) -r $(IRX_KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/DIE_AREA/ {print $$6}' $(IRX_BUILD)/outline.mk) \
	  -rd height=$$(awk '/DIE_AREA/ {print $$7}' $(IRX_BUILD)/outline.mk) \
	  -rd input=$(IRX_BUILD)/flow.gds -rd output=$(IRX_BUILD)/sealed.gds
	$(IRX_KLAYOUT) -r $(IRX_ROOT)/flow/fill.py -rd threads=3 \
	  -rd gds_in=$(IRX_BUILD)/sealed.gds -rd gds_out=$(IRX_BUILD)/filled.gds
	mv $(IRX_BUILD)/filled.gds $@

# Checks of the final layout, or of IRX_CHECK_ODB
IRX_FINAL_ODB := $(or $(IRX_CHECK_ODB),$(IRX_BUILD)/final.odb)
.PHONY: check_final_floorplan check_tm2_bad check_clocks check_clocks_bad

# Hold the final layout to the floorplan, its TopMetal2 spacing included
check_final_floorplan: $(IRX_FINAL_ODB)
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final_floorplan \
	  IRX_CHECK_ODB=$< IRX_CHECK_STAGE=final

# Hold every row site of the final layout to a cell (fill included), and
# show the check failing on the same layout with 20 fill cells taken out
.PHONY: check_row_fill check_row_fill_bad
IRX_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' $(IRX_CONFIG))
check_row_fill: $(IRX_FINAL_ODB)
	FILL_CELLS="$(IRX_FILL_CELLS)" IRX_REFILL_CHECK_ONLY=1 IRX_REFILL_ODB=$< $(IRX_OPENROAD) $(IRX_ROOT)/flow/eco_refill.tcl
check_row_fill_bad: $(IRX_FINAL_ODB)
	@if FILL_CELLS="$(IRX_FILL_CELLS)" IRX_REFILL_CHECK_ONLY=1 IRX_REFILL_REMOVE=20 IRX_REFILL_ODB=$< $(IRX_OPENROAD) $(IRX_ROOT)/flow/eco_refill.tcl; then \
	  echo "check_row_fill_bad: the check passed a layout with 20 fill cells taken out"; exit 1; fi
	@echo "check_row_fill_bad: the check failed on the spoilt layout, as it must"

# Show the TopMetal2 spacing check failing on the final layout
check_tm2_bad: $(IRX_FINAL_ODB)
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile check_floorplan_bad CASE=tm2_close_lines \
	  IRX_CHECK_ODB=$< IRX_CHECK_STAGE=final

# Measure the clock trees in both modes at every corner. IRX_MAX_INSERTION and
# IRX_MAX_SKEW (ns) replace the limits.
check_clocks: $(IRX_FINAL_ODB)
	@status=0; \
	for mode in func shift; do \
	  $(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_$$mode \
	    IRX_CHECK_ODB=$< SIGNOFF_MODE=$$mode || status=1; \
	done; \
	exit $$status

# Show the clock check failing on a leaf slowed by a chain of delay cells, with
# the slow register as the latest sink
IRX_EXPECT_clock_slow_leaf := latest u_core/u_core_reset/u_sync/q
check_clocks_bad: $(IRX_FINAL_ODB)
	@if $(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_bad \
	  IRX_CHECK_ODB=$< SIGNOFF_MODE=func IRX_CHECK_CASE=$(IRX_ROOT)/tests/cases/clock_slow_leaf.tcl; then \
	  echo "check_clocks_bad: the check passed a slow clock leaf"; exit 1; \
	fi
	@if grep '^FAIL core_clk skew' $(IRX_LOGS)/check_clocks_bad.log | grep -qF -- '$(IRX_EXPECT_clock_slow_leaf)'; then \
	  echo "check_clocks_bad: the check failed on the slow leaf as it must"; \
	else \
	  echo "check_clocks_bad: the check failed but not on the skew to the slow leaf"; exit 1; \
	fi

# Write the supply feed points at the core supply pads for the sign-off configuration
power_sources: $(IRX_BUILD)/floorplan.odb
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  IRX_CHECK_ODB=$< IRX_POWER_TOML=$(IRX_ROOT)/signoff/irx_top.power.toml

# Hand-off views of one revision, built into build/handoff/REV from its
# database and GDS. HANDOFF_SPEF names the sign-off run's parasitics folder.
# Set it empty to extract the layout here instead.
REV ?= rev135
IRX_REV_PERIOD_rev135 := 7.407
IRX_REV_PERIOD_rev140 := 7.143
IRX_REV_BUILD_rev135 := $(IRX_ROOT)/build/irx_top
IRX_REV_BUILD_rev140 := $(IRX_ROOT)/build/irx_top_rev140
HANDOFF_ODB ?= $(IRX_REV_BUILD_$(REV))/final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_ODB)).gds
HANDOFF_SPEF ?= $(IRX_ROOT)/build/signoff/irx_top-$(REV)/parasitics
CORE_PERIOD ?= $(IRX_REV_PERIOD_$(REV))
ifneq ($(filter handoff pad_list handoff_spef_bad% handoff_compare,$(MAKECMDGOALS)),)
ifeq ($(IRX_REV_PERIOD_$(REV)),)
$(error handoff: REV must be rev135 or rev140, not '$(REV)')
endif
endif
IRX_HANDOFF := $(IRX_ROOT)/build/handoff/$(REV)
IRX_HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
IRX_HANDOFF_VIEWS := irx_top.odb irx_top.gds irx_top.lef irx_top.v irx_top_func.sdc irx_top_shift.sdc pads.rst \
  $(foreach corner,$(IRX_HANDOFF_CORNERS),spef/irx_top_$(corner).spef lib/irx_top_$(corner).lib)
IRX_OPENROAD = openroad -no_splash -no_init -threads $(or $(NUM_CORES),1) -exit
IRX_STA = sta -no_splash -no_init -threads $(or $(NUM_CORES),1) -exit

# Libraries of each corner: the standard cells and the SRAM as the flow's
# platform gives them, which the sign-off times the layout with (the kit's own
# standard-cell Liberty is a later revision, 0.1.4 against 0.1.3, and gave the
# rev140 views' flat setup slack at slow as -0.027 ns against the sign-off's
# +0.205 ns), and the kit's pad cells
IRX_KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IRX_PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
IRX_SRAM_LIB := $(IRX_PLATFORM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist
IRX_LIBS_slow_1p08V_125C := $(IRX_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IRX_KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(IRX_SRAM_LIB)_slow_1p08V_125C.lib
IRX_LIBS_typ_1p20V_25C := $(IRX_PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(IRX_KIT_LIB)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(IRX_SRAM_LIB)_typ_1p20V_25C.lib
IRX_LIBS_fast_1p32V_m40C := $(IRX_PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(IRX_KIT_LIB)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(IRX_SRAM_LIB)_fast_1p32V_m55C.lib

# Run one hand-off step into its log and time it
define irx_handoff_step
	@mkdir -p $(@D) $(IRX_HANDOFF)/logs
	@echo "handoff: $(REV) $(notdir $@)"
	@start=$$(date +%s); \
	$(1) > $(IRX_HANDOFF)/logs/$(notdir $@).log 2>&1 || { tail -20 $(IRX_HANDOFF)/logs/$(notdir $@).log; echo "handoff: FAIL $(notdir $@)"; exit 1; }; \
	grep -E '^(handoff|pad_list):' $(IRX_HANDOFF)/logs/$(notdir $@).log || true; \
	echo "handoff: $(REV) $(notdir $@) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff pad_list handoff_spef_bad
handoff: $(addprefix $(IRX_HANDOFF)/,$(IRX_HANDOFF_VIEWS))
	@echo "handoff: $(REV) views in $(IRX_HANDOFF), core_clk period $(CORE_PERIOD) ns, from $(HANDOFF_ODB)"

# Copy the database and the GDS only when they changed, so that the views
# are written again only for a new layout
$(IRX_HANDOFF)/irx_top.odb: FORCE
	@test -f $(HANDOFF_ODB) || { echo "handoff: FAIL no database $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_ODB) $@ || { cp $(HANDOFF_ODB) $@; echo "handoff: $(REV) database copied from $(HANDOFF_ODB)"; }

$(IRX_HANDOFF)/irx_top.gds: FORCE
	@test -f $(HANDOFF_GDS) || { echo "handoff: FAIL no GDS $(HANDOFF_GDS)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_GDS) $@ || { cp $(HANDOFF_GDS) $@; echo "handoff: $(REV) GDS copied from $(HANDOFF_GDS)"; }

# Write the abstract and the netlist
$(IRX_HANDOFF)/irx_top.lef: $(IRX_HANDOFF)/irx_top.odb $(IRX_ROOT)/flow/handoff/abstract.tcl
	$(call irx_handoff_step,IRX_HANDOFF_ODB=$< IRX_HANDOFF_VIEW=lef IRX_HANDOFF_OUT=$@ $(IRX_OPENROAD) $(IRX_ROOT)/flow/handoff/abstract.tcl)

$(IRX_HANDOFF)/irx_top.v: $(IRX_HANDOFF)/irx_top.odb $(IRX_ROOT)/flow/handoff/abstract.tcl
	$(call irx_handoff_step,IRX_HANDOFF_ODB=$< IRX_HANDOFF_VIEW=verilog IRX_HANDOFF_OUT=$@ $(IRX_OPENROAD) $(IRX_ROOT)/flow/handoff/abstract.tcl)

# Write the constraints of each mode at the revision's period
$(IRX_HANDOFF)/irx_top_%.sdc: $(IRX_HANDOFF)/irx_top.odb $(IRX_SDC) $(IRX_ROOT)/flow/handoff/sdc.tcl
	$(call irx_handoff_step,SIGNOFF_MODE=$* CORE_PERIOD=$(CORE_PERIOD) IRX_SDC=$(IRX_SDC) IRX_HANDOFF_LIBS="$(IRX_LIBS_typ_1p20V_25C)" \
	  IRX_HANDOFF_ODB=$< IRX_HANDOFF_OUT=$@ $(IRX_OPENROAD) $(IRX_ROOT)/flow/handoff/sdc.tcl)

# Drop the board's driving cell from the operating constraints for the timing
# views, since write_timing_model would add its delay into every arc
$(IRX_HANDOFF)/model/irx_top_func_model.sdc: $(IRX_HANDOFF)/irx_top_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	@if grep -q set_driving_cell $@; then echo "handoff: FAIL a driving cell is left in $@"; exit 1; fi

# Take each corner's parasitics from sign-off, or from one extraction here
ifneq ($(strip $(HANDOFF_SPEF)),)
$(IRX_HANDOFF)/spef/irx_top_%.spef: FORCE
	@test -f $(HANDOFF_SPEF)/$*.spef || { echo "handoff: FAIL no SPEF $(HANDOFF_SPEF)/$*.spef"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_SPEF)/$*.spef $@ || { cp $(HANDOFF_SPEF)/$*.spef $@; echo "handoff: $(REV) $* parasitics copied from $(HANDOFF_SPEF)"; }
else
$(IRX_HANDOFF)/spef/irx_top_%.spef: $(IRX_HANDOFF)/model/extracted.spef
	@mkdir -p $(@D)
	cp $< $@

$(IRX_HANDOFF)/model/extracted.spef: $(IRX_HANDOFF)/irx_top.odb $(IRX_ROOT)/flow/handoff/extract.tcl
	$(call irx_handoff_step,IRX_HANDOFF_ODB=$< IRX_HANDOFF_SPEF=$@ $(IRX_OPENROAD) $(IRX_ROOT)/flow/handoff/extract.tcl)
endif

# The nets that the sign-off's extraction of each revision gives in pieces
# while their wires and pins join (the parasitics tool: rows of
# signoff/pending, held by the own checks net_connect_rev135 and
# net_connect_rev140): their drivers may be partly annotated in the views
IRX_SPLIT_NETS_rev135 := u_core/u_pass/u_cube/u_sram_a0_s0/_3__17_tie net14377
IRX_SPLIT_NETS_rev140 := u_core/u_pass/u_cube/u_sram_a0_s0/_3__17_tie
HANDOFF_SPLIT_NETS ?= $(IRX_SPLIT_NETS_$(REV))

# Write each corner's timing view in a session of its own
$(IRX_HANDOFF)/lib/irx_top_%.lib: $(IRX_HANDOFF)/irx_top.odb $(IRX_HANDOFF)/spef/irx_top_%.spef \
  $(IRX_HANDOFF)/model/irx_top_func_model.sdc $(IRX_ROOT)/flow/handoff/model.tcl
	$(call irx_handoff_step,IRX_HANDOFF_CORNER=$* IRX_HANDOFF_LIBS="$(IRX_LIBS_$*)" IRX_HANDOFF_ODB=$< IRX_HANDOFF_SPLIT_NETS="$(HANDOFF_SPLIT_NETS)" \
	  IRX_HANDOFF_SDC=$(IRX_HANDOFF)/model/irx_top_func_model.sdc IRX_HANDOFF_SPEF=$(IRX_HANDOFF)/spef/irx_top_$*.spef \
	  IRX_HANDOFF_OUT=$@ $(IRX_OPENROAD) $(IRX_ROOT)/flow/handoff/model.tcl)

# List the pads of the revision, and regenerate the table in doc/pads.rst
$(IRX_HANDOFF)/pads.rst: $(IRX_HANDOFF)/irx_top.odb $(IRX_ROOT)/flow/handoff/pad_list.tcl
	$(call irx_handoff_step,IRX_HANDOFF_ODB=$< IRX_HANDOFF_OUT=$@ $(IRX_OPENROAD) $(IRX_ROOT)/flow/handoff/pad_list.tcl)

pad_list: $(IRX_HANDOFF)/pads.rst
	cp $< $(IRX_ROOT)/doc/pads.rst

# Show the parasitics check failing on a SPEF without every hundredth net and
# on one that names a net the layout lacks. The bad SPEFs are made from the
# typical corner's SPEF, since a copy of it would not fit in the repository.
IRX_SPEF_BAD_thinned := awk '/^\*D_NET/ {count++; skip = (count % 100 == 0)} !skip'
IRX_SPEF_BAD_renamed := sed -e 's/^\*2 core_clk_core$$/*2 irx_no_such_net/'
IRX_EXPECT_thinned := handoff: FAIL the SPEF does not fit the database
IRX_EXPECT_renamed := handoff: FAIL the SPEF names
# unlisted: the SPEF as it is, with the revision's split nets not listed, so
# that their partly annotated drivers must fail (rev135 has two)
IRX_SPEF_BAD_unlisted := cat
IRX_EXPECT_unlisted := handoff: FAIL the SPEF does not fit the database
handoff_spef_bad: $(addprefix handoff_spef_bad_,thinned renamed $(if $(HANDOFF_SPLIT_NETS),unlisted))
handoff_spef_bad_%: $(IRX_HANDOFF)/irx_top.odb $(IRX_HANDOFF)/spef/irx_top_typ_1p20V_25C.spef $(IRX_HANDOFF)/model/irx_top_func_model.sdc
	@mkdir -p $(IRX_HANDOFF)/bad
	$(IRX_SPEF_BAD_$*) $(IRX_HANDOFF)/spef/irx_top_typ_1p20V_25C.spef > $(IRX_HANDOFF)/bad/$*.spef
	@if IRX_HANDOFF_CORNER=typ_1p20V_25C IRX_HANDOFF_LIBS="$(IRX_LIBS_typ_1p20V_25C)" IRX_HANDOFF_ODB=$(IRX_HANDOFF)/irx_top.odb \
	  IRX_HANDOFF_SPLIT_NETS="$(if $(filter unlisted,$*),,$(HANDOFF_SPLIT_NETS))" \
	  IRX_HANDOFF_SDC=$(IRX_HANDOFF)/model/irx_top_func_model.sdc IRX_HANDOFF_SPEF=$(IRX_HANDOFF)/bad/$*.spef \
	  IRX_HANDOFF_OUT=$(IRX_HANDOFF)/bad/$*.lib $(IRX_OPENROAD) $(IRX_ROOT)/flow/handoff/model.tcl > $(IRX_HANDOFF)/bad/$*.log 2>&1; then \
	  echo "handoff_spef_bad: the check passed the $* SPEF"; exit 1; \
	fi
	@if grep -qF -- '$(IRX_EXPECT_$*)' $(IRX_HANDOFF)/bad/$*.log; then \
	  echo "handoff_spef_bad: the check failed on the $* SPEF as it must: $$(grep -F -- '$(IRX_EXPECT_$*)' $(IRX_HANDOFF)/bad/$*.log)"; \
	else \
	  echo "handoff_spef_bad: the view failed on the $* SPEF, but not with '$(IRX_EXPECT_$*)'"; tail -5 $(IRX_HANDOFF)/bad/$*.log; exit 1; \
	fi

# Compare each timing view with flat timing of the layout at the ports, in
# func mode with the chip's derates, and list the slacks in compare.txt
define irx_handoff_compare
	@echo "handoff_compare: $(REV) $(1)"
	@IRX_HANDOFF_CORNER=$(1) IRX_HANDOFF_SIDE=flat IRX_HANDOFF_LIBS="$(IRX_LIBS_$(1))" IRX_HANDOFF_ODB=$(IRX_HANDOFF)/irx_top.odb \
	  IRX_HANDOFF_SPEF=$(IRX_HANDOFF)/spef/irx_top_$(1).spef IRX_HANDOFF_SDC=$(IRX_HANDOFF)/model/irx_top_func_model.sdc \
	  $(IRX_OPENROAD) $(IRX_ROOT)/flow/handoff/compare.tcl > $(IRX_HANDOFF)/logs/compare_$(1)_flat.log 2>&1 \
	  || { tail -20 $(IRX_HANDOFF)/logs/compare_$(1)_flat.log; exit 1; }
	@IRX_HANDOFF_CORNER=$(1) IRX_HANDOFF_SIDE=view IRX_HANDOFF_VIEW=$(IRX_HANDOFF)/lib/irx_top_$(1).lib \
	  IRX_HANDOFF_VERILOG=$(IRX_HANDOFF)/irx_top.v IRX_HANDOFF_OUT=$(IRX_HANDOFF)/model/irx_top_view.v \
	  IRX_HANDOFF_SDC=$(IRX_HANDOFF)/model/irx_top_func_model.sdc \
	  $(IRX_STA) $(IRX_ROOT)/flow/handoff/compare.tcl > $(IRX_HANDOFF)/logs/compare_$(1)_view.log 2>&1 \
	  || { tail -20 $(IRX_HANDOFF)/logs/compare_$(1)_view.log; exit 1; }
	@grep '^compare:' $(IRX_HANDOFF)/logs/compare_$(1)_flat.log > $(IRX_HANDOFF)/model/compare_flat.txt
	@grep '^compare:' $(IRX_HANDOFF)/logs/compare_$(1)_view.log > $(IRX_HANDOFF)/model/compare_view.txt
	@test $$(wc -l < $(IRX_HANDOFF)/model/compare_flat.txt) -eq 10 && test $$(wc -l < $(IRX_HANDOFF)/model/compare_view.txt) -eq 10 \
	  || { echo "handoff_compare: FAIL $(1) did not report every group of ports"; exit 1; }
	@paste -d ' ' $(IRX_HANDOFF)/model/compare_flat.txt $(IRX_HANDOFF)/model/compare_view.txt | awk '{ \
	  difference = ($$7 == "none" || $$14 == "none") ? "-" : sprintf("%+.3f", $$14 - $$7); \
	  printf "%-16s %-5s %-12s %-6s flat %8s view %8s view-flat %s\n", $$2, $$4, $$5, $$6, $$7, $$14, difference }' \
	  | tee -a $(IRX_HANDOFF)/compare.txt

endef

.PHONY: handoff_compare
handoff_compare: $(addprefix $(IRX_HANDOFF)/,irx_top.odb irx_top.v model/irx_top_func_model.sdc \
  $(foreach corner,$(IRX_HANDOFF_CORNERS),spef/irx_top_$(corner).spef lib/irx_top_$(corner).lib))
	@rm -f $(IRX_HANDOFF)/compare.txt
	$(foreach corner,$(IRX_HANDOFF_CORNERS),$(call irx_handoff_compare,$(corner)))

# Timing ECO round on a routed database: ECO_IN with the sign-off parasitics in
# ECO_SPEF_DIR, repaired at CORE_PERIOD in the flow mode, written to ECO_OUT
# with its netlist, the flow's GDS and the sealed and filled GDS. At 7.407 ns
# it is the last setup and hold repair of the 135 MHz revision, at 7.143 ns a
# round of the 140 MHz one.
ECO_IN ?= $(IRX_BUILD)/final.odb
ECO_SPEF_DIR ?= $(IRX_ROOT)/build/signoff/irx_top-rev135/parasitics
ECO_OUT ?= $(IRX_ROOT)/build/irx_top_rev140
ECO_SETUP_MARGIN ?= 0.0
ECO_HOLD_MARGIN ?= 0.05
ECO_REPAIR_DESIGN ?= 1
ECO_SETUP_ARGS ?=
ECO_HOLD_ARGS ?=
ECO_ANTENNA_ROUNDS ?= 3
ECO_GRT_ROUNDS ?= 5
ECO_BALANCE_CLOCK ?= 0
ECO_LOCK_UNCHANGED ?= 1
ECO_SKEW_WINDOW ?= 0.4
ECO_CLOCK_SCRIPT ?=
ECO_MAX_WIRE_LENGTH ?= 0
ECO_GRT_ANTENNA_ROUNDS ?= 3
ECO_STOP_AFTER_GRT ?= 0
ECO_FULL_ROUTE ?= 0
ECO_KEEP_GUIDES ?= 0
ECO_KEEP_CLOCK_ROUTES ?= 0
ECO_KEEP_CLOCK_GUIDES ?= 0
ECO_KEEP_SIGNAL_GUIDES ?= 0
ECO_DROP_CLOCK_DIODES ?= 0
ECO_CAP_ISOLATE ?= 0
ECO_CAP_ISOLATE_TOP ?= 0
ECO_CLOCK_NDR ?= 0
ECO_GRT_FULL_ROUNDS ?= 30
ECO_GRT_ALLOW_CONGESTION ?= 0
ECO_SLEW_MARGIN ?= 0
ECO_CAP_MARGIN ?= 0
ECO_UPSIZE_OVER_CAP ?= 1
ECO_CAP_ISOLATE_MACRO ?= 0
ECO_CAP_ISOLATE_MACRO_BAR ?= 0
ECO_CLOCK_DIODE_ROUTES ?= 0
ECO_NO_DELAY_BUFFERS ?= 0
ECO_WEAK_SLEW ?= 0
ECO_BUFFER_SLEW ?= 0
ECO_UPSIZE_CAP_LIMIT ?= 0
ECO_UPSIZE_CAP_FRACTION ?= 0
ECO_DONT_USE ?=
# The round's script: flow/eco.tcl (the 135 MHz rounds), or flow/eco_rev140.tcl,
# which runs it with a last antenna stage before the fill (the 140 MHz round)
ECO_SCRIPT ?= eco.tcl
ECO_FINAL_ANTENNA_ATTEMPTS ?= 3
IRX_ECO_OUT := $(abspath $(ECO_OUT))
IRX_ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(IRX_CONFIG) \
  WORK_HOME=$(IRX_ECO_OUT)/orfs IRX_ROOT=$(IRX_ROOT) IRX_BUILD=$(IRX_ECO_OUT) IRX_RTL="$(IRX_RTL)"
IRX_ECO_RESULTS := $(IRX_ECO_OUT)/orfs/results/ihp-sg13g2/irx_top/base

.PHONY: eco eco_gds
eco:
	@if [ -z "$(CORE_PERIOD)" ]; then echo "eco: give CORE_PERIOD (ns)"; exit 1; fi
	mkdir -p $(IRX_ECO_OUT)
	@# A round that stops leaves no result of an earlier one for a sign-off to read
	rm -f $(addprefix $(IRX_ECO_OUT)/,final.odb final.v final.gds flow.gds sealed.gds)
	cp $(ECO_IN) $(IRX_ECO_OUT)/start.odb
	$(IRX_ECO_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco \
	  ECO_FINAL_ANTENNA_ATTEMPTS=$(ECO_FINAL_ANTENNA_ATTEMPTS) ECO_IN=$(abspath $(ECO_IN)) ECO_OUT=$(IRX_ECO_OUT) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
	  SIGNOFF_MODE=flow CORE_PERIOD=$(CORE_PERIOD) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_GRT_ROUNDS=$(ECO_GRT_ROUNDS) \
	  ECO_BALANCE_CLOCK=$(ECO_BALANCE_CLOCK) ECO_SKEW_WINDOW=$(ECO_SKEW_WINDOW) ECO_LOCK_UNCHANGED=$(ECO_LOCK_UNCHANGED) \
	  ECO_CLOCK_SCRIPT=$(ECO_CLOCK_SCRIPT) ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) \
	  ECO_GRT_ANTENNA_ROUNDS=$(ECO_GRT_ANTENNA_ROUNDS) ECO_STOP_AFTER_GRT=$(ECO_STOP_AFTER_GRT) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) \
	  ECO_KEEP_GUIDES=$(ECO_KEEP_GUIDES) ECO_KEEP_CLOCK_ROUTES=$(ECO_KEEP_CLOCK_ROUTES) ECO_KEEP_CLOCK_GUIDES=$(ECO_KEEP_CLOCK_GUIDES) ECO_KEEP_SIGNAL_GUIDES=$(ECO_KEEP_SIGNAL_GUIDES) ECO_DROP_CLOCK_DIODES=$(ECO_DROP_CLOCK_DIODES) ECO_CAP_ISOLATE=$(ECO_CAP_ISOLATE) ECO_CAP_ISOLATE_TOP=$(ECO_CAP_ISOLATE_TOP) ECO_CLOCK_NDR=$(ECO_CLOCK_NDR) ECO_GRT_FULL_ROUNDS=$(ECO_GRT_FULL_ROUNDS) ECO_GRT_ALLOW_CONGESTION=$(ECO_GRT_ALLOW_CONGESTION) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_UPSIZE_OVER_CAP=$(ECO_UPSIZE_OVER_CAP) ECO_WEAK_SLEW=$(ECO_WEAK_SLEW) ECO_BUFFER_SLEW=$(ECO_BUFFER_SLEW) ECO_DONT_USE="$(ECO_DONT_USE)" \
	  ECO_UPSIZE_CAP_LIMIT=$(ECO_UPSIZE_CAP_LIMIT) ECO_UPSIZE_CAP_FRACTION=$(ECO_UPSIZE_CAP_FRACTION) ECO_CAP_ISOLATE_MACRO=$(ECO_CAP_ISOLATE_MACRO) ECO_CAP_ISOLATE_MACRO_BAR=$(ECO_CAP_ISOLATE_MACRO_BAR) ECO_CLOCK_DIODE_ROUTES=$(ECO_CLOCK_DIODE_ROUTES) ECO_NO_DELAY_BUFFERS=$(ECO_NO_DELAY_BUFFERS)
	$(IRX_ECO_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/eco_refill.tcl RUN_LOG_NAME_STEM=eco_refill ECO_OUT=$(IRX_ECO_OUT)
	$(MAKE) --no-print-directory -f $(IRX_ROOT)/flow/Makefile eco_gds ECO_OUT=$(IRX_ECO_OUT)

# The bad case of the 140 MHz round's last antenna stage (flow/eco_rev140.tcl):
# its check alone, on a layout given as ECO_FINAL_ANTENNA_CHECK_ODB, fails
# if any net is over the antenna rule (as the round fails on a net left over)
.PHONY: eco_antenna_check
eco_antenna_check:
	@test -n "$(ECO_FINAL_ANTENNA_CHECK_ODB)" || { echo "eco_antenna_check: give ECO_FINAL_ANTENNA_CHECK_ODB"; exit 1; }
	ECO_FINAL_ANTENNA_CHECK_ODB=$(abspath $(ECO_FINAL_ANTENNA_CHECK_ODB)) $(IRX_OPENROAD) $(IRX_ROOT)/flow/eco_rev140.tcl

# Stream the ECO's DEF as the final stage does, then seal and fill it as the gds rule does
eco_gds:
	rm -f $(IRX_ECO_RESULTS)/6_final.gds $(IRX_ECO_RESULTS)/6_1_merged.gds
	$(IRX_ECO_ORFS) do-gds
	cp $(IRX_ECO_RESULTS)/6_final.gds $(IRX_ECO_OUT)/flow.gds
	mkdir -p $(IRX_ECO_OUT)/klayout_home
	env PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) KLAYOUT_PATH=$(IRX_KIT_KLAYOUT) HOME=$(IRX_ECO_OUT)/klayout_home \
	  klayout -n sg13g2 -zz -r $(IRX_KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/DIE_AREA/ {print $$6}' $(IRX_ECO_OUT)/die_area.mk) \
	  -rd height=$$(awk '/DIE_AREA/ {print $$7}' $(IRX_ECO_OUT)/die_area.mk) \
	  -rd input=$(IRX_ECO_OUT)/flow.gds -rd output=$(IRX_ECO_OUT)/sealed.gds
	env PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) KLAYOUT_PATH=$(IRX_KIT_KLAYOUT) HOME=$(IRX_ECO_OUT)/klayout_home \
	  klayout -n sg13g2 -zz -r $(IRX_ROOT)/flow/fill.py -rd threads=3 \
	  -rd gds_in=$(IRX_ECO_OUT)/sealed.gds -rd gds_out=$(IRX_ECO_OUT)/filled.gds
	mv $(IRX_ECO_OUT)/filled.gds $(IRX_ECO_OUT)/final.gds

# Hold an ECO's database (ECO_OUT, or IRX_CHECK_ODB) to the routed 135 MHz one:
# at most IRX_ECO_MAX_CHANGED_PCT of its standard cells changed, and its SRAMs,
# pads, supply shapes and clock trees unchanged
IRX_ECO_START ?= $(IRX_BUILD)/final.odb
IRX_ECO_MAX_CHANGED_PCT ?= 4
IRX_ECO_CHECK_ODB := $(abspath $(or $(IRX_CHECK_ODB),$(IRX_ECO_OUT)/final.odb))
IRX_ECO_CHECK_ARGS = IRX_ECO_START=$(abspath $(IRX_ECO_START)) IRX_ECO_MAX_CHANGED_PCT=$(IRX_ECO_MAX_CHANGED_PCT)

.PHONY: check_eco_cells check_eco_fixed check_eco_bad check_eco_bads
check_eco_cells check_eco_fixed:
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/$@.tcl RUN_LOG_NAME_STEM=$@ \
	  IRX_CHECK_ODB=$(IRX_ECO_CHECK_ODB) $(IRX_ECO_CHECK_ARGS)

# Show each check failing on a spoilt copy of the start database with the
# message that the case must raise: ECO_CASE names a script in tests/cases.
# check_eco_bads runs every case.
IRX_ECO_CASES := eco_many_moves eco_sram_moved eco_clock_buffer_resized eco_clock_sink_moved eco_grid_cut
IRX_ECO_CHECK_eco_many_moves := check_eco_cells
IRX_EXPECT_eco_many_moves := standard cells changed
IRX_ECO_CHECK_eco_sram_moved := check_eco_fixed
IRX_EXPECT_eco_sram_moved := SRAM u_core/u_pass/u_cube/u_sram_a0_s0/u_macro changed
IRX_ECO_CHECK_eco_clock_buffer_resized := check_eco_fixed
IRX_EXPECT_eco_clock_buffer_resized := changed from {sg13g2_buf_16
IRX_ECO_CHECK_eco_clock_sink_moved := check_eco_fixed
IRX_EXPECT_eco_clock_sink_moved := lost {{u_core/u_core_reset/u_sync/q
IRX_ECO_CHECK_eco_grid_cut := check_eco_fixed
IRX_EXPECT_eco_grid_cut := supply net VDD lost 1 shapes
ECO_CASE ?= eco_many_moves

check_eco_bad: check_eco_bad_$(ECO_CASE)
check_eco_bads: $(addprefix check_eco_bad_,$(IRX_ECO_CASES))
check_eco_bad_%:
	@if $(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/$(IRX_ECO_CHECK_$*).tcl RUN_LOG_NAME_STEM=check_eco_bad_$* \
	  IRX_CHECK_ODB=$(abspath $(IRX_ECO_START)) $(IRX_ECO_CHECK_ARGS) IRX_CHECK_CASE=$(IRX_ROOT)/tests/cases/$*.tcl; then \
	  echo "check_eco_bad: $(IRX_ECO_CHECK_$*) passed $*"; exit 1; \
	fi
	@if grep '^FAIL' $(IRX_LOGS)/check_eco_bad_$*.log | grep -qF -- '$(IRX_EXPECT_$*)'; then \
	  echo "check_eco_bad: $(IRX_ECO_CHECK_$*) failed on $* with '$(IRX_EXPECT_$*)' as it must"; \
	else \
	  echo "check_eco_bad: $(IRX_ECO_CHECK_$*) failed on $* but not with '$(IRX_EXPECT_$*)'"; exit 1; \
	fi

# Geometric connectivity of routed nets (flow/check_net_connect.py): the
# own check that stands in for the sign-off's parasitics check on the nets
# that its extraction gives in pieces (signoff/pending). The nets are those
# that the parasitics check of the sign-off report IRX_NET_CONNECT_REPORT,
# made on the same database, names (IRX_NET_CONNECT_NETS names them instead).
# Its bad cases: the tie cell moved off its wire, a report whose items don't
# parse, and a report of another database.
IRX_NET_CONNECT_ODB ?= $(IRX_ROOT)/build/irx_top_rev140/final.odb
IRX_NET_CONNECT_REPORT ?= $(IRX_ROOT)/build/signoff/irx_top-rev140/report.json
IRX_NET_CONNECT_NETS ?=
IRX_NET_CONNECT_BAD := $(IRX_ROOT)/build/own/net_connect_bad
.PHONY: check_net_connect check_net_connect_bad
check_net_connect:
	IRX_CHECK_ODB=$(abspath $(IRX_NET_CONNECT_ODB)) \
	  $(if $(strip $(IRX_NET_CONNECT_NETS)),IRX_NETS="$(IRX_NET_CONNECT_NETS)",IRX_NETS_FROM=$(abspath $(IRX_NET_CONNECT_REPORT))) \
	  $(IRX_OPENROAD) -python $(IRX_ROOT)/flow/check_net_connect.py
check_net_connect_bad:
	@mkdir -p $(IRX_NET_CONNECT_BAD)
	@if IRX_CHECK_ODB=$(abspath $(IRX_NET_CONNECT_ODB)) IRX_NETS="u_core/u_pass/u_cube/u_sram_a0_s0/_3__17_tie" \
	  IRX_CHECK_CASE=$(IRX_ROOT)/tests/cases/net_tie_moved.py \
	  $(IRX_OPENROAD) -python $(IRX_ROOT)/flow/check_net_connect.py > $(IRX_NET_CONNECT_BAD)/moved.out 2>&1; then \
	  cat $(IRX_NET_CONNECT_BAD)/moved.out; echo "check_net_connect_bad: the check passed a tie cell off its wire"; exit 1; \
	fi
	@cat $(IRX_NET_CONNECT_BAD)/moved.out
	@if grep '^FAIL' $(IRX_NET_CONNECT_BAD)/moved.out | grep -qF -- '2 groups' && \
	  grep '^FAIL' $(IRX_NET_CONNECT_BAD)/moved.out | grep -qF -- '; u_core/u_pass/u_cube/u_sram_a0_s0/_3__17/L_LO'; then \
	  echo "check_net_connect_bad: the check failed on the tie cell off its wire as it must"; \
	else \
	  echo "check_net_connect_bad: the check failed but not on the tie cell alone"; exit 1; \
	fi
	python3 $(IRX_ROOT)/tests/cases/parasitics_garbled.py $(abspath $(IRX_NET_CONNECT_REPORT)) $(IRX_NET_CONNECT_BAD)/garbled.json
	@if IRX_CHECK_ODB=$(abspath $(IRX_NET_CONNECT_ODB)) IRX_NETS_FROM=$(IRX_NET_CONNECT_BAD)/garbled.json \
	  $(IRX_OPENROAD) -python $(IRX_ROOT)/flow/check_net_connect.py > $(IRX_NET_CONNECT_BAD)/garbled.out 2>&1; then \
	  cat $(IRX_NET_CONNECT_BAD)/garbled.out; echo "check_net_connect_bad: the check passed a report whose items don't parse"; exit 1; \
	fi
	@cat $(IRX_NET_CONNECT_BAD)/garbled.out
	@grep -qF 'FAIL unparsed parasitics item' $(IRX_NET_CONNECT_BAD)/garbled.out || \
	  { echo "check_net_connect_bad: the check failed on the garbled report, but not on its items"; exit 1; }
	@echo "check_net_connect_bad: the check failed on the garbled report as it must"
	@if IRX_CHECK_ODB=$(abspath $(IRX_NET_CONNECT_ODB)) IRX_NETS_FROM=$(IRX_ROOT)/build/signoff/irx_top-rev135/report.json \
	  $(IRX_OPENROAD) -python $(IRX_ROOT)/flow/check_net_connect.py > $(IRX_NET_CONNECT_BAD)/other.out 2>&1; then \
	  cat $(IRX_NET_CONNECT_BAD)/other.out; echo "check_net_connect_bad: the check took rev135's report for the database $(IRX_NET_CONNECT_ODB)"; exit 1; \
	fi
	@cat $(IRX_NET_CONNECT_BAD)/other.out
	@grep -qF 'was not made on the database' $(IRX_NET_CONNECT_BAD)/other.out || \
	  { echo "check_net_connect_bad: the check failed on rev135's report, but not on its database"; exit 1; }
	@echo "check_net_connect_bad: the check failed on rev135's report for rev140's database as it must"

# Size the core_clk tree's buffers of a routed layout on its extracted
# slow-corner parasitics, and write the sizes for the ECO round
IRX_BALANCE_ODB ?= $(IRX_BUILD)/finished.odb
IRX_BALANCE_SPEF ?= $(IRX_BUILD)/parasitics/slow_1p08V_125C.spef
IRX_BALANCE_OUT ?= $(IRX_BUILD)/clock_sizes.tcl
IRX_BALANCE_TRUNK_DROP ?=
IRX_BALANCE_LATEST_PATH ?= 0
IRX_BALANCE_MOVE_SLEW ?= 0
IRX_BALANCE_SINKS_ONLY ?= 0
IRX_BALANCE_MOVE_WINDOW ?= 0.25
IRX_BALANCE_SWAP ?= 0
IRX_BALANCE_FANOUT_REPAIR ?= 0
.PHONY: balance
balance:
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/balance_clock.tcl RUN_LOG_NAME_STEM=balance_clock \
	  IRX_BALANCE_ODB=$(abspath $(IRX_BALANCE_ODB)) IRX_BALANCE_SPEF=$(abspath $(IRX_BALANCE_SPEF)) \
	  IRX_BALANCE_OUT=$(abspath $(IRX_BALANCE_OUT)) IRX_BALANCE_TRUNK_DROP="$(IRX_BALANCE_TRUNK_DROP)" IRX_BALANCE_LATEST_PATH=$(IRX_BALANCE_LATEST_PATH) \
	  IRX_BALANCE_MOVE_SLEW=$(IRX_BALANCE_MOVE_SLEW) IRX_BALANCE_SINKS_ONLY=$(IRX_BALANCE_SINKS_ONLY) IRX_BALANCE_MOVE_WINDOW=$(IRX_BALANCE_MOVE_WINDOW) IRX_BALANCE_SWAP=$(IRX_BALANCE_SWAP) IRX_BALANCE_MOVE_GATED=$(IRX_BALANCE_MOVE_GATED) IRX_BALANCE_FANOUT_REPAIR=$(IRX_BALANCE_FANOUT_REPAIR) \
	  SIGNOFF_MODE=func CORE_PERIOD=7.407

# Extract a routed layout's parasitics for the ECO round, at the slow, typical
# and fast corner
IRX_EXTRACT_ODB ?= $(IRX_BUILD)/final.odb
IRX_EXTRACT_DIR ?= $(IRX_BUILD)/parasitics
.PHONY: extract
extract:
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=extract \
	  IRX_EXTRACT_ODB=$(abspath $(IRX_EXTRACT_ODB)) IRX_EXTRACT_DIR=$(abspath $(IRX_EXTRACT_DIR))

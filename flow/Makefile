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
IRX_FLOORPLAN_TCL := $(addprefix $(IRX_FLOW_DIR)/,floorplan.tcl pads.tcl macros.tcl pdn.tcl scan.tcl tracks.tcl)
IRX_PLACE_TCL := $(addprefix $(IRX_FLOW_DIR)/,channel_density.tcl global_place.tcl stitch.tcl channels.tcl)
IRX_KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
IRX_KLAYOUT := env PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) KLAYOUT_PATH=$(IRX_KIT_KLAYOUT) HOME=$(IRX_BUILD)/klayout_home klayout -n sg13g2 -zz

# Settings of each stage, rewritten only when their content changes, so that an
# edit of one stage's settings redoes no earlier stage
IRX_SETTINGS_synth := ^export (PLATFORM|DESIGN_|VERILOG_FILES|SYNTH_|ABC_|REMOVE_ABC|DONT_USE|ADDITIONAL_|CORNERS|LIB_FILES)|^IRX_SRAM
IRX_SETTINGS_floorplan := ^export (IRX_ROUTING_TILE|IRX_UTILIZATION|IRX_PLACE_GROWTH|IRX_RING_GAP|IRX_MOST_PADS|IRX_CHANNEL|IRX_WEST|MAKE_TRACKS|FASTROUTE_TCL|FOOTPRINT_TCL|SKIP_REPAIR_TIE|DONT_BUFFER|POST_FLOORPLAN|MACRO_PLACEMENT|PDN_TCL)
IRX_SETTINGS_place := ^export (PLACE_DENSITY|GPL_|PRE_GLOBAL_PLACE|POST_GLOBAL_PLACE|PRE_DETAIL_PLACE|ENABLE_DPO)
IRX_SETTINGS_cts := ^export (CTS_|PRE_CTS|POST_CTS|SKIP_CTS|HOLD_SLACK|SETUP_SLACK)
IRX_SETTINGS_route := ^export (PRE_GLOBAL_ROUTE|SKIP_INCREMENTAL|MAX_REPAIR_ANTENNAS|FILL_CELLS|MIN_ROUTING|MAX_ROUTING|DETAILED_ROUTE|SKIP_REPORT)

.PHONY: FORCE
$(IRX_BUILD)/settings/%.mk: FORCE
	@mkdir -p $(@D)
	@grep -E '$(IRX_SETTINGS_$*)' $(IRX_CONFIG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "settings of stage $* changed"; fi

.PHONY: check_eco_paths check_eco_paths_bad synth outline floorplan place place_timing check_placed check_floorplan check_floorplan_bad picture \
  cts grt route final gds final_picture power_sources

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
IRX_FLOORPLAN_CASES := floorplan_turned_strip floorplan_not_square floorplan_low_utilization floorplan_pad_moved tm2_close_lines
IRX_EXPECT_floorplan_turned_strip := is turned (R90)
IRX_EXPECT_floorplan_not_square := is not square
IRX_EXPECT_floorplan_low_utilization := FAIL utilization
IRX_EXPECT_floorplan_pad_moved := port res_valid has its pad u_pad_res_valid on the north edge, expected east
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
$(IRX_BUILD)/grt.odb: $(IRX_BUILD)/cts.odb $(IRX_FLOW_DIR)/routing.tcl $(IRX_BUILD)/settings/route.mk
	rm -f $(IRX_RESULTS)/5_*
	$(IRX_ORFS) do-5_1_grt
	cp $(IRX_RESULTS)/5_1_grt.odb $@

# Route in detail, repair antennas and place the fill cells
route: $(IRX_BUILD)/routed.odb
$(IRX_BUILD)/routed.odb: $(IRX_BUILD)/grt.odb
	$(IRX_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(IRX_RESULTS)/5_route.odb $@

# Write the final database, netlist and the flow's GDS
final: $(IRX_BUILD)/final.odb
$(IRX_BUILD)/final.odb: $(IRX_BUILD)/routed.odb
	rm -f $(IRX_RESULTS)/6_*
	$(IRX_ORFS) do-finish
	$(IRX_ORFS) do-gds
	cp $(IRX_RESULTS)/6_final.v $(IRX_BUILD)/final.v
	cp $(IRX_RESULTS)/6_final.gds $(IRX_BUILD)/flow.gds
	cp $(IRX_RESULTS)/6_final.odb $@

# Add the kit's seal ring and its metal fill (Metal1 to TopMetal2) in the top cell.
# The Activ and poly fill is left out: on a die this size it does not end in
# reasonable time, and the kit's scripts give no other way.
gds: $(IRX_BUILD)/final.gds
$(IRX_BUILD)/final.gds: $(IRX_BUILD)/final.odb
	mkdir -p $(IRX_BUILD)/klayout_home
	$(IRX_KLAYOUT) -r $(IRX_KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/DIE_AREA/ {print $$6}' $(IRX_BUILD)/outline.mk) \
	  -rd height=$$(awk '/DIE_AREA/ {print $$7}' $(IRX_BUILD)/outline.mk) \
	  -rd input=$(IRX_BUILD)/flow.gds -rd output=$(IRX_BUILD)/sealed.gds
	$(IRX_KLAYOUT) -r $(IRX_KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
	  -rd output_file=$(IRX_BUILD)/filled.gds $(IRX_BUILD)/sealed.gds
	mv $(IRX_BUILD)/filled.gds $@

# Checks of the final layout, or of IRX_CHECK_ODB
IRX_FINAL_ODB := $(or $(IRX_CHECK_ODB),$(IRX_BUILD)/final.odb)
.PHONY: check_final_floorplan check_tm2_bad check_clocks check_clocks_bad

# Hold the final layout to the floorplan, its TopMetal2 spacing included
check_final_floorplan: $(IRX_FINAL_ODB)
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final_floorplan \
	  IRX_CHECK_ODB=$< IRX_CHECK_STAGE=final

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

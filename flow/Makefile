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
IRX_TCL := $(filter-out %/outline.tcl %/picture.tcl,$(wildcard $(IRX_FLOW_DIR)/*.tcl))

.PHONY: check_eco_paths check_eco_paths_bad synth outline floorplan place place_timing check_placed check_floorplan check_floorplan_bad picture

synth: $(IRX_BUILD)/synth.v
outline: $(IRX_BUILD)/outline.mk
floorplan: $(IRX_BUILD)/floorplan.odb
place: $(IRX_BUILD)/placed.odb

# Synthesize
$(IRX_BUILD)/synth.v: $(IRX_RTL)
	mkdir -p $(IRX_BUILD)
	$(IRX_ORFS) clean_synth
	$(IRX_ORFS) synth
	cp $(IRX_RESULTS)/1_2_yosys.v $@
	cp $(IRX_RESULTS)/1_synth.odb $(IRX_BUILD)/synth.odb

# Size the die from the netlist
$(IRX_BUILD)/outline.mk: $(IRX_BUILD)/synth.v $(IRX_FLOW_DIR)/outline.tcl $(IRX_CONFIG)
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_FLOW_DIR)/outline.tcl RUN_LOG_NAME_STEM=2_0_outline \
	  IRX_SYNTH_ODB=$(IRX_BUILD)/synth.odb IRX_OUTLINE=$@

# Place pads and macros, build the grid
$(IRX_BUILD)/floorplan.odb: $(IRX_BUILD)/outline.mk $(IRX_TCL) $(IRX_SDC) $(IRX_CONFIG)
	cp $(IRX_SDC) $(IRX_RESULTS)/1_synth.sdc
	$(IRX_ORFS) do-floorplan
	cp $(IRX_RESULTS)/2_floorplan.odb $@

# Place and legalize the cells
$(IRX_BUILD)/placed.odb: $(IRX_BUILD)/floorplan.odb
	$(IRX_ORFS) do-place
	cp $(IRX_RESULTS)/3_place.odb $@
	cp $(IRX_RESULTS)/3_place.sdc $(IRX_BUILD)/placed.sdc

# Hold the placed design to the floorplan and scan targets
check_floorplan: $(IRX_BUILD)/placed.odb
	$(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  IRX_CHECK_ODB=$(IRX_BUILD)/placed.odb

# Show the check failing on a spoilt floorplan
check_floorplan_bad: $(IRX_BUILD)/placed.odb
	@if $(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  IRX_CHECK_ODB=$(IRX_BUILD)/placed.odb IRX_CHECK_CASE=$(IRX_ROOT)/tests/cases/floorplan_turned_strip.tcl; then \
	  echo "check_floorplan_bad: the check passed a turned strip"; exit 1; \
	else \
	  echo "check_floorplan_bad: the check failed as it must"; \
	fi

# Check the placed design for open constraints, illegal macros and open supplies in every mode
check_placed: $(IRX_BUILD)/placed.odb
	for mode in flow func shift; do \
	  $(IRX_ORFS) run RUN_SCRIPT=$(IRX_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    IRX_CHECK_ODB=$(IRX_BUILD)/placed.odb SIGNOFF_MODE=$$mode || exit 1; \
	done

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

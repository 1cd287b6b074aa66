# Physical flow through placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
LANE_BUILD := $(FLOW_BUILD)/rdo_lane
TOP_BUILD := $(FLOW_BUILD)/daisy_rdo

# The platform sets its own DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 has no scan twin, and barring it leaves every flip-flop a DFFHQN.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs_synth = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

run_stage = mkdir -p $(FLOW_BUILD)/$(1)/logs && \
  FLOW_LEVEL=$(1) $(4) openroad -exit -no_init -threads $(FLOW_THREADS) \
  -log $(FLOW_BUILD)/$(1)/logs/$(2).log $(FLOW_DIR)/$(3)

copy_synth = mkdir -p $(FLOW_BUILD)/$(1)/reports && \
  cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_synth.odb $(FLOW_BUILD)/$(1)/synth.odb && \
  cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v && \
  cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/reports/synth_stat.txt

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-views top-synth top-floorplan top-place ci-flow check-floorplan check-floorplan-placed check-floorplan-case

# Lane
lane-synth:
	$(call orfs_synth,rdo_lane)
	$(call copy_synth,rdo_lane)
	$(call run_stage,rdo_lane,synth_cells,cell_report.tcl,FLOW_STAGE=synth)

$(LANE_BUILD)/synth.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-synth

lane-floorplan: | $(LANE_BUILD)/synth.odb
	$(call run_stage,rdo_lane,scan_swap,scan_swap.tcl)
	$(call run_stage,rdo_lane,floorplan,rdo_lane/floorplan.tcl)
	$(call run_stage,rdo_lane,pdn,rdo_lane/pdn.tcl)

$(LANE_BUILD)/pdn.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-floorplan

lane-global-place: | $(LANE_BUILD)/pdn.odb
	$(call run_stage,rdo_lane,global_place,global_place.tcl)

$(LANE_BUILD)/global_place.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-global-place

lane-place: | $(LANE_BUILD)/global_place.odb
	$(call run_stage,rdo_lane,place,place.tcl)
	$(call run_stage,rdo_lane,place_cells,cell_report.tcl,FLOW_STAGE=place)

$(LANE_BUILD)/place.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-place

lane-views: | $(LANE_BUILD)/place.odb
	$(call run_stage,rdo_lane,views_ss,rdo_lane/views.tcl,FLOW_CORNER=SS)
	$(call run_stage,rdo_lane,views_ff,rdo_lane/views.tcl,FLOW_CORNER=FF)

$(LANE_BUILD)/views/rdo_lane.lef:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-views

# Top
top-synth: | $(LANE_BUILD)/views/rdo_lane.lef
	$(call orfs_synth,daisy_rdo)
	$(call copy_synth,daisy_rdo)
	$(call run_stage,daisy_rdo,synth_cells,cell_report.tcl,FLOW_STAGE=synth)

$(TOP_BUILD)/synth.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-synth

top-floorplan: | $(TOP_BUILD)/synth.odb
	$(call run_stage,daisy_rdo,scan_swap,scan_swap.tcl)
	$(call run_stage,daisy_rdo,floorplan,daisy_rdo/floorplan.tcl)
	$(call run_stage,daisy_rdo,pdn,daisy_rdo/pdn.tcl)

$(TOP_BUILD)/pdn.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-floorplan

top-place: | $(TOP_BUILD)/pdn.odb
	$(call run_stage,daisy_rdo,global_place,global_place.tcl)
	$(call run_stage,daisy_rdo,place,place.tcl)
	$(call run_stage,daisy_rdo,place_cells,cell_report.tcl,FLOW_STAGE=place)

# Continuous integration: the lane through global placement
ci-flow:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-synth lane-floorplan lane-global-place
	$(call run_stage,rdo_lane,ci_check_func,ci_check.tcl,FLOW_MODE=func)
	$(call run_stage,rdo_lane,ci_check_scan_shift,ci_check.tcl,FLOW_MODE=scan_shift)

# Floorplan and scan targets: the lane as continuous integration places it, then both levels legalized
check-floorplan: | $(LANE_BUILD)/global_place.odb
	$(call run_stage,rdo_lane,check_floorplan,../scripts/check_floorplan.tcl,FLOW_STAGE=global_place)

check-floorplan-placed: | $(LANE_BUILD)/place.odb
	$(call run_stage,rdo_lane,check_floorplan_placed,../scripts/check_floorplan.tcl,FLOW_STAGE=place)
	$(call run_stage,daisy_rdo,check_floorplan_placed,../scripts/check_floorplan.tcl,FLOW_STAGE=place)

# The floorplan check must fail on a lane with a west port moved to the east edge
check-floorplan-case: | $(LANE_BUILD)/global_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	CASE_INPUT=$(LANE_BUILD)/global_place.odb CASE_OUTPUT=$(FLOW_BUILD)/tests/floorplan_west_pin_on_east_edge.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/tests/cases/floorplan_west_pin_on_east_edge.tcl
	if FLOW_LEVEL=rdo_lane FLOW_STAGE=global_place CHECK_ODB=$(FLOW_BUILD)/tests/floorplan_west_pin_on_east_edge.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_DIR)/../scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a lane with se_valid on the east edge"; exit 1; fi
	grep "FAIL: port se_valid is on the east edge, not the west edge" $(FLOW_BUILD)/tests/check_floorplan_case.log
	echo "check_floorplan rejected the moved port as expected"

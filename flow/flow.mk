# Physical flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
# The flow runs its stages one after another, alone on the machine in `make signoff`; 12 of the 15 cores leave room
# for a shell and a check beside it. Results repeat exactly only at the same count.
FLOW_THREADS ?= 12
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

# Hold change on the routed database: setup guard at SS, scan_shift hold at FF, then the change at FF in func;
# then the setup change at SS (threshold-voltage swaps, no rerouting), on the top after the lane split's listing at SS
# and its hold guard at FF in both modes
# The top's router markers left by the hold change's routing are routed again (flow/route_repair.tcl), one round a
# session, up to route_repair_rounds in the settings; the lane's report holds its pin blockages' markers, which the
# final stage removes with the blockages, so it has no repair.
hold_eco = $(call run_stage,$(1),hold_eco_ss,hold_eco.tcl,FLOW_CORNER=SS FLOW_MODE=func) && \
  $(call run_stage,$(1),hold_eco_shift,hold_eco.tcl,FLOW_CORNER=FF FLOW_MODE=scan_shift) && \
  $(call run_stage,$(1),hold_eco,hold_eco.tcl,FLOW_CORNER=FF FLOW_MODE=func) && \
  $(if $(filter daisy_rdo,$(1)),$(call run_stage,$(1),route_repair,route_repair.tcl,FLOW_ROUND=1) && \
    $(call run_stage,$(1),route_repair_2,route_repair.tcl,FLOW_ROUND=2) && \
    $(call run_stage,$(1),route_repair_3,route_repair.tcl,FLOW_ROUND=3) &&) \
  $(call run_stage,$(1),setup_eco_extract,setup_eco.tcl,FLOW_STEP=extract) && \
  $(if $(filter daisy_rdo,$(1)),$(call run_stage,$(1),split_measure,setup_eco.tcl,FLOW_STEP=split_measure) && \
    $(call run_stage,$(1),split_guard_func,setup_eco.tcl,FLOW_STEP=split_guard FLOW_CORNER=FF FLOW_MODE=func) && \
    $(call run_stage,$(1),split_guard_shift,setup_eco.tcl,FLOW_STEP=split_guard FLOW_CORNER=FF FLOW_MODE=scan_shift) &&) \
  $(call run_stage,$(1),setup_eco,setup_eco.tcl)

report_timing = for mode in func scan_shift; do for corner in SS FF; do \
  $(call run_stage,$(1),$(2)_timing_$${mode}_$${corner},timing_report.tcl,FLOW_STAGE=$(2) FLOW_MODE=$$mode FLOW_CORNER=$$corner) || exit 1; \
  done; done

# Stream the final DEF with the platform's layer map, cells kept as instances
# The .lyt names its LEFs relative to the DEF's folder, so it is written there and the DEF is read by its real path.
# The step fails when a GDS that it merges is missing, when either command exits non-zero, when the log holds an
# ERROR line (a cell without GDS that GDS_ALLOW_EMPTY does not match, an orphan cell) or when no GDS is written; an
# earlier final.gds is removed first and a failed one after, so no later step can read either.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream_gds = cd $(FLOW_BUILD)/$(1) && mkdir -p logs && rm -f final.gds final.lyt logs/gds.log && \
  for gds in $(CELL_GDS) $(3); do [ -f $$gds ] || { echo "gds: $$gds is missing" | tee logs/gds.log; exit 1; }; done && \
  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $$(realpath .)/final.lyt --reference-dir $$(realpath .) --lef-files $(CELL_LEFS) $(2) > logs/gds.log 2>&1 && \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$$(realpath final.def) \
    -rd in_files="$(CELL_GDS) $(3)" -rd seal_file= -rd out_file=$$(realpath .)/final.gds \
    -rd tech_file=$$(realpath .)/final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> logs/gds.log 2>&1; \
  status=$$?; grep -E "ERROR|WARN|All LEF cells|missing" logs/gds.log; \
  if [ $$status -ne 0 ] || grep -q ERROR logs/gds.log || [ ! -s final.gds ]; then \
    rm -f final.gds; echo "gds: streaming $(1) failed (exit status $$status), see $(FLOW_BUILD)/$(1)/logs/gds.log"; exit 1; fi; \
  echo "wrote $(FLOW_BUILD)/$(1)/final.gds"

copy_synth = mkdir -p $(FLOW_BUILD)/$(1)/reports && \
  cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_synth.odb $(FLOW_BUILD)/$(1)/synth.odb && \
  cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v && \
  cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/reports/synth_stat.txt

.PHONY: lane-flow top-flow lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-route lane-final lane-gds top-gds lane-views \
  top-synth top-floorplan top-global-place top-place top-cts top-route top-final views pin-plan pin-plan-case flow layout-images ci-flow check-floorplan check-floorplan-placed check-floorplan-case \
  check-floorplan-wire-case check-floorplan-top check-floorplan-top-case check-lane-obstructions-top-case

# Lane
# The stock flow's make tracks neither the settings nor the views that synthesis reads, so it starts afresh.
lane-synth:
	rm -rf $(LANE_BUILD)/orfs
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

lane-cts: | $(LANE_BUILD)/place.odb
	$(call run_stage,rdo_lane,cts,cts.tcl)
	$(call run_stage,rdo_lane,cts_repair,cts_repair.tcl)
	$(call run_stage,rdo_lane,cts_cells,cell_report.tcl,FLOW_STAGE=cts)
	$(call report_timing,rdo_lane,cts)

$(LANE_BUILD)/cts.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-cts

lane-route: | $(LANE_BUILD)/cts.odb
	$(call run_stage,rdo_lane,groute_repair,groute_repair.tcl)
	$(call run_stage,rdo_lane,global_route,global_route.tcl)
	$(call report_timing,rdo_lane,groute)
	$(call run_stage,rdo_lane,detail_route,detail_route.tcl)
	$(call run_stage,rdo_lane,route_eco,route_eco.tcl)
	$(call hold_eco,rdo_lane)
	$(call run_stage,rdo_lane,hold_touchup_extract,hold_touchup.tcl,FLOW_STEP=extract)
	$(call run_stage,rdo_lane,hold_touchup,hold_touchup.tcl)

$(LANE_BUILD)/route_touchup.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-route

lane-final: | $(LANE_BUILD)/route_touchup.odb
	$(call run_stage,rdo_lane,final,final.tcl)
	$(call run_stage,rdo_lane,rename_nets,rename_nets.tcl)
	$(call run_stage,rdo_lane,final_cells,cell_report.tcl,FLOW_STAGE=final)
	$(call run_stage,rdo_lane,parasitics,parasitics.tcl)
	$(call report_timing,rdo_lane,final)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-gds

lane-gds:
	$(call stream_gds,rdo_lane,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,)

$(LANE_BUILD)/final.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-final

# The top is built on the routed lane's views. LANE_VIEW_STAGE=cts gives earlier ones from the lane's tree, which has
# no wires, so its abstract's cuts take no routed shapes back (flow/abstract_pin_cutouts.py).
LANE_VIEW_STAGE ?= final
lane-views: | $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb
	$(call run_stage,rdo_lane,views_ss,views.tcl,FLOW_CORNER=SS FLOW_STAGE=$(LANE_VIEW_STAGE))
	python3 $(FLOW_DIR)/abstract_pin_cutouts.py $(LANE_BUILD)/views/rdo_lane.lef \
	  $(if $(filter final,$(LANE_VIEW_STAGE)),--def $(LANE_BUILD)/final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)
	$(call run_stage,rdo_lane,views_ff,views.tcl,FLOW_CORNER=FF FLOW_STAGE=$(LANE_VIEW_STAGE))
	$(call run_stage,rdo_lane,views_tt,views.tcl,FLOW_CORNER=TT FLOW_STAGE=$(LANE_VIEW_STAGE))

$(LANE_BUILD)/views/rdo_lane.lef:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lane-views

# Top
# The synthesis database holds the lane's abstract as it was read, so the top's synthesis starts afresh too.
top-synth: | $(LANE_BUILD)/views/rdo_lane.lef
	rm -rf $(TOP_BUILD)/orfs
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

$(TOP_BUILD)/place.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-place

# Global placement and scan stitching alone, for continuous integration
top-global-place: | $(TOP_BUILD)/pdn.odb
	$(call run_stage,daisy_rdo,global_place,global_place.tcl)

$(TOP_BUILD)/global_place.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-global-place

top-cts: | $(TOP_BUILD)/place.odb
	$(call run_stage,daisy_rdo,cts,cts.tcl)
	$(call run_stage,daisy_rdo,cts_repair,cts_repair.tcl)
	$(call run_stage,daisy_rdo,cts_cells,cell_report.tcl,FLOW_STAGE=cts)
	$(call report_timing,daisy_rdo,cts)

$(TOP_BUILD)/cts.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-cts

top-route: | $(TOP_BUILD)/cts.odb
	$(call run_stage,daisy_rdo,groute_repair,groute_repair.tcl)
	$(call run_stage,daisy_rdo,global_route,global_route.tcl)
	$(call report_timing,daisy_rdo,groute)
	$(call run_stage,daisy_rdo,detail_route,detail_route.tcl)
	$(call run_stage,daisy_rdo,route_eco,route_eco.tcl)
	$(call hold_eco,daisy_rdo)

$(TOP_BUILD)/route_setup.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-route

top-final: | $(TOP_BUILD)/route_setup.odb
	$(call run_stage,daisy_rdo,final,final.tcl)
	$(call run_stage,daisy_rdo,rename_nets,rename_nets.tcl)
	$(call run_stage,daisy_rdo,final_cells,cell_report.tcl,FLOW_STAGE=final)
	$(call run_stage,daisy_rdo,parasitics,parasitics.tcl)
	$(call report_timing,daisy_rdo,final)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-gds

top-gds:
	$(call stream_gds,daisy_rdo,$(foreach sram,fakeram7_128x64 fakeram7_2048x39,$(PLATFORM_DIR)/lef/$(sram).lef) $(LANE_BUILD)/views/rdo_lane.lef,$(LANE_BUILD)/final.gds)

$(TOP_BUILD)/final.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-final

# Hand-off views of both levels
# Every view must come from the final databases of one run, so each is checked to be newer than what it was
# made from, and the lane's views to have been written from its final database, not from the tree.
HANDOFF := $(FLOW_ROOT)/build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func scan_shift
newer_than = [ -f $(1) ] && [ -f $(2) ] && [ $(1) -nt $(2) ] || \
  { echo "views: $(1) is missing or older than $(2), so they are not from one run"; exit 1; }
views: | $(LANE_BUILD)/views/rdo_lane.lef $(TOP_BUILD)/final.odb
	for corner in $(HANDOFF_CORNERS); do \
	  grep -q "rdo_lane_$$corner.lib from final.odb" $(LANE_BUILD)/logs/views_$$corner.log || \
	    { echo "views: the lane's $$corner timing view was not written from final.odb"; exit 1; }; \
	  $(call newer_than,$(LANE_BUILD)/views/rdo_lane_$$corner.lib,$(LANE_BUILD)/final.odb); \
	  $(call newer_than,$(LANE_BUILD)/spef/rdo_lane_$$corner.spef,$(LANE_BUILD)/final.odb); \
	  $(call newer_than,$(TOP_BUILD)/spef/daisy_rdo_$$corner.spef,$(TOP_BUILD)/final.odb); \
	done
	$(call newer_than,$(LANE_BUILD)/final.gds,$(LANE_BUILD)/final.def)
	$(call newer_than,$(TOP_BUILD)/final.odb,$(LANE_BUILD)/views/rdo_lane.lef)
	$(call newer_than,$(TOP_BUILD)/final.gds,$(TOP_BUILD)/final.def)
	$(call newer_than,$(TOP_BUILD)/final.gds,$(LANE_BUILD)/final.gds)
	$(call run_stage,daisy_rdo,views_ss,views.tcl,FLOW_CORNER=SS)
	$(call run_stage,daisy_rdo,views_tt,views.tcl,FLOW_CORNER=TT)
	$(call run_stage,daisy_rdo,views_ff,views.tcl,FLOW_CORNER=FF)
	for level in rdo_lane daisy_rdo; do for mode in $(HANDOFF_MODES); do \
	  $(call run_stage,$$level,handoff_sdc_$$mode,handoff_sdc.tcl,FLOW_MODE=$$mode) || exit 1; \
	done; done
	rm -rf $(HANDOFF)
	for level in rdo_lane daisy_rdo; do \
	  built=$(FLOW_BUILD)/$$level && target=$(HANDOFF)/$$level && mkdir -p $$target && \
	  cp $$built/final.gds $$target/$$level.gds && \
	  cp $$built/final.v $$target/$$level.v && \
	  cp $$built/views/$$level.lef $$built/views/$${level}_ss.insertion $$target/ && \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$built/views/$${level}_$$corner.lib $$built/spef/$${level}_$$corner.spef $$target/ || exit 1; \
	  done && \
	  for mode in $(HANDOFF_MODES); do \
	    cp $$built/views/$$level.$$mode.sdc $$target/ || exit 1; \
	  done && \
	  (cd $$target && sha256sum * > SHA256SUMS) && \
	  echo "collected $$(ls $$target | wc -l) files of $$level in $$target" || exit 1; \
	done

# Pin plan of both levels from the final databases
PIN_PLAN_TOP ?= $(TOP_BUILD)/final.odb
PIN_PLAN_LANE ?= $(LANE_BUILD)/final.odb
pin-plan:
	PIN_PLAN_TOP=$(PIN_PLAN_TOP) PIN_PLAN_LANE=$(PIN_PLAN_LANE) \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/pin_plan.tcl

# The pin plan must refuse a lane with one pin renamed out of every group and one pin without a shape
pin-plan-case:
	mkdir -p $(FLOW_BUILD)/tests
	CASE_INPUT=$(PIN_PLAN_LANE) CASE_OUTPUT=$(FLOW_BUILD)/tests/pin_plan_lane_pins_broken.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/tests/cases/pin_plan_lane_pins_broken.tcl
	if PIN_PLAN_TOP=$(PIN_PLAN_TOP) PIN_PLAN_LANE=$(FLOW_BUILD)/tests/pin_plan_lane_pins_broken.odb \
	    PIN_PLAN_OUTPUT=$(FLOW_BUILD)/tests/pin_plan_case.csv \
	    openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/pin_plan.tcl > $(FLOW_BUILD)/tests/pin_plan_case.log 2>&1; then \
	  echo "pin_plan passed a lane with a pin out of every group and a pin without a shape"; exit 1; fi
	grep "FAIL: lane pin lane_spare belongs to no port group" $(FLOW_BUILD)/tests/pin_plan_case.log
	grep "FAIL: lane pin cmd_done has no shape" $(FLOW_BUILD)/tests/pin_plan_case.log
	echo "pin_plan rejected both pins as expected"

# Both levels from synthesis to GDS: the lane, then the top on the lane's views
# Each level's stages run one after another (-j 1) whatever the calling make's job count: each stage's rule makes
# the stage before it when that stage's database is missing, so under `make -j 2` (as `make signoff` runs top-flow
# beside the lane's sign-off) the next stage in the list started the one still running a second time, and two
# sessions wrote the same databases and logs at once.
flow:
	$(MAKE) -j 1 -f $(firstword $(MAKEFILE_LIST)) lane-flow
	$(MAKE) -j 1 -f $(firstword $(MAKEFILE_LIST)) top-flow

lane-flow:
	$(MAKE) -j 1 -f $(firstword $(MAKEFILE_LIST)) lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-route lane-final lane-views

top-flow:
	$(MAKE) -j 1 -f $(firstword $(MAKEFILE_LIST)) top-synth top-floorplan top-place top-cts top-route top-final views

# Continuous integration: the lane through global placement
ci-flow:
	$(MAKE) -j 1 -f $(firstword $(MAKEFILE_LIST)) lane-synth lane-floorplan lane-global-place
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

# The floorplan and scan target check on the top at global placement, where its chains are first stitched
check-floorplan-top: | $(TOP_BUILD)/global_place.odb
	$(call run_stage,daisy_rdo,check_floorplan,../scripts/check_floorplan.tcl,FLOW_STAGE=global_place)

# It must fail on a top whose chain 0 ends on a flip-flop behind a clock gate
check-floorplan-top-case: | $(TOP_BUILD)/global_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	CASE_INPUT=$(TOP_BUILD)/global_place.odb CASE_OUTPUT=$(FLOW_BUILD)/tests/floorplan_scan_tail_gated.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/tests/cases/floorplan_scan_tail_gated.tcl > $(FLOW_BUILD)/tests/floorplan_scan_tail_gated.log 2>&1
	grep "^moved chain 0's last flip-flop" $(FLOW_BUILD)/tests/floorplan_scan_tail_gated.log
	if FLOW_LEVEL=daisy_rdo FLOW_STAGE=global_place CHECK_ODB=$(FLOW_BUILD)/tests/floorplan_scan_tail_gated.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_DIR)/../scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/check_floorplan_top_case.log 2>&1; then \
	  echo "check_floorplan passed a top whose chain 0 ends behind a clock gate"; exit 1; fi
	grep "FAIL: chain 0 ends on .*, clocked from {cell .* GCLK}, not from the port clk" $(FLOW_BUILD)/tests/check_floorplan_top_case.log
	echo "check_floorplan rejected the gated chain end as expected"

# The lane obstruction check (scripts/signoff/lane_obstructions.tcl) must fail on a top with a wire of its own inside
# u_lane0's obstruction. At global placement the top has no other wire, and the check refuses a top without any.
check-lane-obstructions-top-case: | $(TOP_BUILD)/global_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	CASE_INPUT=$(TOP_BUILD)/global_place.odb CASE_OUTPUT=$(FLOW_BUILD)/tests/lane_obstruction_wire.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/tests/cases/lane_obstruction_wire.tcl > $(FLOW_BUILD)/tests/lane_obstruction_wire.log 2>&1
	grep "^added an M[2-6] wire of scan_en inside u_lane0's obstruction" $(FLOW_BUILD)/tests/lane_obstruction_wire.log
	if CHECK_ODB=$(FLOW_BUILD)/tests/lane_obstruction_wire.odb openroad -exit -no_init -threads 1 \
	  $(FLOW_ROOT)/scripts/signoff/lane_obstructions.tcl > $(FLOW_BUILD)/tests/lane_obstructions_top_case.log 2>&1; then \
	  echo "lane_obstructions passed a top with a wire inside u_lane0's obstruction"; exit 1; fi
	grep "FAIL: 1 top wire shapes of 1 nets lie inside lane obstructions" $(FLOW_BUILD)/tests/lane_obstructions_top_case.log
	echo "lane_obstructions rejected the wire as expected"

# The floorplan check must fail on a routed lane with a signal wire on M7
WIRE_CASE_ODB ?= $(LANE_BUILD)/final.odb
WIRE_CASE_BUILD ?= $(FLOW_BUILD)/tests
check-floorplan-wire-case: | $(WIRE_CASE_ODB)
	mkdir -p $(WIRE_CASE_BUILD)
	CASE_INPUT=$(WIRE_CASE_ODB) CASE_OUTPUT=$(WIRE_CASE_BUILD)/floorplan_lane_wire_on_m7.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/tests/cases/floorplan_lane_wire_on_m7.tcl
	if FLOW_LEVEL=rdo_lane FLOW_STAGE=final CHECK_ODB=$(WIRE_CASE_BUILD)/floorplan_lane_wire_on_m7.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_DIR)/../scripts/check_floorplan.tcl > $(WIRE_CASE_BUILD)/check_floorplan_wire_case.log 2>&1; then \
	  echo "check_floorplan passed a lane with scan_en routed on M7"; exit 1; fi
	grep "FAIL: 3 signal wire shapes lie above M6" $(WIRE_CASE_BUILD)/check_floorplan_wire_case.log
	echo "check_floorplan rejected the M7 wire as expected"

# Layout pictures for the run records
layout-images: | $(LANE_BUILD)/final.odb $(TOP_BUILD)/final.odb
	for level in rdo_lane daisy_rdo; do \
	  klayout -zz -rd gds=$(FLOW_BUILD)/$$level/final.gds -rd png=$(FLOW_ROOT)/runs/$$level.png -rd width=900 \
	    -r $(FLOW_DIR)/layout_image.py || exit 1; \
	done
	klayout -zz -rd gds=$(FLOW_BUILD)/daisy_rdo/final.gds -rd png=$(FLOW_ROOT)/runs/daisy_rdo_small.png -rd width=600 \
	  -r $(FLOW_DIR)/layout_image.py

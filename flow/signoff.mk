# Project sign-off checks

CHECK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_ROOT := $(abspath $(CHECK_DIR)/..)
CHECK_BUILD := $(CHECK_ROOT)/build/checks
CHECK_STAGE ?= final
CHECK_THREADS ?= 4
export CHECK_THREADS

# Inputs by stage
# Placed levels have no netlist or SPEF of their own, so both are written from place.odb with estimated parasitics.
ifeq ($(CHECK_STAGE),place)
CHECK_INPUTS := $(CHECK_BUILD)/place
CHECK_LANE_NETLIST := $(CHECK_INPUTS)/rdo_lane.v
CHECK_TOP_NETLIST := $(CHECK_INPUTS)/daisy_rdo.v
CHECK_LANE_SPEF := $(CHECK_INPUTS)/rdo_lane.spef
CHECK_TOP_SPEF := $(CHECK_INPUTS)/daisy_rdo.spef
CHECK_CLOCKS := ideal
CHECK_PARASITICS := estimated from placement
else
CHECK_LANE_NETLIST := $(CHECK_ROOT)/build/flow/rdo_lane/final.v
CHECK_TOP_NETLIST := $(CHECK_ROOT)/build/flow/daisy_rdo/final.v
CHECK_LANE_SPEF := $(CHECK_ROOT)/build/flow/rdo_lane/spef/rdo_lane_%corner%.spef
CHECK_TOP_SPEF := $(CHECK_ROOT)/build/flow/daisy_rdo/spef/daisy_rdo_%corner%.spef
CHECK_CLOCKS := propagated
CHECK_PARASITICS := extracted
endif
CHECK_LANE_VIEW := $(CHECK_ROOT)/build/flow/rdo_lane/views/rdo_lane_%corner%.lib
CHECK_TOP_ODB := $(CHECK_ROOT)/build/flow/daisy_rdo/$(CHECK_STAGE).odb
CHECK_LANE_ODB := $(CHECK_ROOT)/build/flow/rdo_lane/$(CHECK_STAGE).odb
CHECK_TIMING_INPUTS := FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) FLAT_CLOCKS=$(CHECK_CLOCKS) \
  FLAT_PARASITICS="$(CHECK_PARASITICS)" BUDGET_LANE_VIEW=$(CHECK_LANE_VIEW)
OWN_CHECKS := scan-shift-sim four-state-sim flat-timing lane-budgets reserved-m7 lane-obstructions slvt-share floorplan-check clock-slew-grep
OWN_CASES := scan-shift-sim-case scan-in-fanout-case four-state-sim-case flat-timing-case flat-timing-spef-case flat-timing-gate-case lane-budgets-case reserved-m7-case lane-obstructions-case slvt-share-case floorplan-check-case

.PHONY: own-checks own-checks-cases check-inputs $(OWN_CHECKS) $(OWN_CASES)

# Run every check, then fail if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check ($(CHECK_STAGE))"; \
	  $(MAKE) --no-print-directory -f $(CHECK_DIR)/signoff.mk $$check CHECK_STAGE=$(CHECK_STAGE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Run every check on its bad input, each of which must fail
own-checks-cases:
	@failed=""; \
	for case in $(OWN_CASES); do \
	  echo "=== $$case ($(CHECK_STAGE))"; \
	  $(MAKE) --no-print-directory -f $(CHECK_DIR)/signoff.mk $$case CHECK_STAGE=$(CHECK_STAGE) || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs not rejected:$$failed"; exit 1; fi; \
	echo "every bad input was rejected"

# Netlists and estimated parasitics of the placed levels
$(CHECK_BUILD)/place/%.v $(CHECK_BUILD)/place/%.spef: $(CHECK_ROOT)/build/flow/%/place.odb
	mkdir -p $(CHECK_BUILD)/place && CHECK_LEVEL=$* CHECK_OUTPUT=$(CHECK_BUILD)/place openroad -exit -no_init -threads 1 \
	  -log $(CHECK_BUILD)/place/$*.log $(CHECK_ROOT)/scripts/signoff/placed_parasitics.tcl

check-inputs: $(if $(filter place,$(CHECK_STAGE)),$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_LANE_SPEF) $(CHECK_TOP_SPEF))

# Scan shift through every chain of each level
# Both levels run even when the lane fails, since the top's chains pass through it.
scan-shift-sim: check-inputs
	status=0; \
	$(CHECK_ROOT)/scripts/signoff/scan_shift_sim.py --level rdo_lane --netlist $(CHECK_LANE_NETLIST) \
	  --work $(CHECK_BUILD)/scan_shift/rdo_lane || status=1; \
	$(CHECK_ROOT)/scripts/signoff/scan_shift_sim.py --level daisy_rdo --netlist $(CHECK_TOP_NETLIST) \
	  --lane-netlist $(CHECK_LANE_NETLIST) --work $(CHECK_BUILD)/scan_shift/daisy_rdo || status=1; \
	exit $$status

scan-shift-sim-case: check-inputs
	mkdir -p $(CHECK_BUILD)/tests
	$(CHECK_ROOT)/tests/cases/scan_shift_sim_se_tied_low.py $(CHECK_LANE_NETLIST) $(CHECK_BUILD)/tests/scan_shift_sim_se_tied_low.v
	if $(CHECK_ROOT)/scripts/signoff/scan_shift_sim.py --level rdo_lane --trace-only \
	    --netlist $(CHECK_BUILD)/tests/scan_shift_sim_se_tied_low.v --work $(CHECK_BUILD)/tests/scan_shift \
	    > $(CHECK_BUILD)/tests/scan_shift_sim_case.log 2>&1; then \
	  echo "scan_shift_sim passed a lane with a scan flop's SE tied low"; exit 1; fi
	grep "SE is driven from 1'b0, not from scan_en" $(CHECK_BUILD)/tests/scan_shift_sim_case.log
	echo "scan_shift_sim rejected the tied enable as expected"

# The scan_in fan-out walk must refuse a lane whose scan_in[0] also drives a logic gate
scan-in-fanout-case: check-inputs
	mkdir -p $(CHECK_BUILD)/tests
	$(CHECK_ROOT)/tests/cases/scan_in_feeds_logic.py $(CHECK_LANE_NETLIST) $(CHECK_BUILD)/tests/scan_in_feeds_logic.v
	if $(CHECK_ROOT)/scripts/signoff/scan_shift_sim.py --level rdo_lane --trace-only \
	    --netlist $(CHECK_BUILD)/tests/scan_in_feeds_logic.v --work $(CHECK_BUILD)/tests/scan_in_fanout \
	    > $(CHECK_BUILD)/tests/scan_in_fanout_case.log 2>&1; then \
	  echo "scan_shift_sim passed a lane whose scan_in drives a logic gate"; exit 1; fi
	grep "scan_in\[0\] reaches .* not only scan inputs" $(CHECK_BUILD)/tests/scan_in_fanout_case.log
	echo "scan_shift_sim rejected the scan_in fan-out as expected"

# Four-state reset check of the top RTL
four-state-sim:
	$(CHECK_ROOT)/scripts/signoff/four_state_sim.sh

four-state-sim-case:
	mkdir -p $(CHECK_BUILD)/tests
	cd $(CHECK_ROOT) && tests/cases/four_state_sim_ready_without_reset.sh $(CHECK_BUILD)/tests/rdo_axi_slave.sv
	if cd $(CHECK_ROOT) && FOUR_STATE_WORK=$(CHECK_BUILD)/tests/four_state \
	    FOUR_STATE_REPLACE=rtl/top/rdo_axi_slave.sv=$(CHECK_BUILD)/tests/rdo_axi_slave.sv \
	    scripts/signoff/four_state_sim.sh > $(CHECK_BUILD)/tests/four_state_sim_case.log 2>&1; then \
	  echo "four_state_sim passed an AXI slave whose ready registers have no reset"; exit 1; fi
	grep "UNKNOWN cycle 0 s_axi_awready = x" $(CHECK_BUILD)/tests/four_state_sim_case.log
	echo "four_state_sim rejected the unknown ready as expected"

# Flat setup and hold over both levels
flat-timing: check-inputs
	$(CHECK_TIMING_INPUTS) $(CHECK_ROOT)/scripts/signoff/flat_timing.py --work $(CHECK_BUILD)/flat_timing/$(CHECK_STAGE)

flat-timing-case: check-inputs
	mkdir -p $(CHECK_BUILD)/tests
	$(CHECK_ROOT)/tests/cases/flat_timing_heavy_top_spef.py $(subst %corner%,ss,$(CHECK_TOP_SPEF)) $(CHECK_BUILD)/tests/flat_timing_heavy_top.spef
	if $(CHECK_TIMING_INPUTS) FLAT_TOP_SPEF=$(CHECK_BUILD)/tests/flat_timing_heavy_top.spef \
	    $(CHECK_ROOT)/scripts/signoff/flat_timing.py --modes func --corners SS --work $(CHECK_BUILD)/tests/flat_timing \
	    > $(CHECK_BUILD)/tests/flat_timing_case.log 2>&1; then \
	  echo "flat_timing passed a top with twenty times its capacitance"; exit 1; fi
	grep "FAIL setup in func at SS" $(CHECK_BUILD)/tests/flat_timing_case.log
	echo "flat_timing rejected the slowed top as expected"

flat-timing-spef-case: check-inputs
	mkdir -p $(CHECK_BUILD)/tests
	$(CHECK_ROOT)/tests/cases/flat_timing_net_without_spef.py $(subst %corner%,ss,$(CHECK_TOP_SPEF)) $(CHECK_BUILD)/tests/flat_timing_net_without.spef
	if $(CHECK_TIMING_INPUTS) FLAT_TOP_SPEF=$(CHECK_BUILD)/tests/flat_timing_net_without.spef \
	    $(CHECK_ROOT)/scripts/signoff/flat_timing.py --modes func --corners SS --work $(CHECK_BUILD)/tests/flat_timing_spef \
	    > $(CHECK_BUILD)/tests/flat_timing_spef_case.log 2>&1; then \
	  echo "flat_timing passed a top SPEF without one of its loaded nets"; exit 1; fi
	grep "FAIL unannotated drivers in func at SS: 1 on nets" $(CHECK_BUILD)/tests/flat_timing_spef_case.log
	echo "flat_timing rejected the missing net as expected"

# The kit's clock gate view as it is: in scan_shift, scan_en at 1 stops the rising edge at every clock gate
flat-timing-gate-case: check-inputs
	mkdir -p $(CHECK_BUILD)/tests
	if $(CHECK_TIMING_INPUTS) FLAT_GATE_VIEW=kit \
	    $(CHECK_ROOT)/scripts/signoff/flat_timing.py --modes scan_shift --corners FF --work $(CHECK_BUILD)/tests/flat_timing_gate \
	    > $(CHECK_BUILD)/tests/flat_timing_gate_case.log 2>&1; then \
	  echo "flat_timing passed the kit's clock gate view in scan_shift"; exit 1; fi
	grep "FAIL unclocked registers in scan_shift at FF" $(CHECK_BUILD)/tests/flat_timing_gate_case.log
	echo "flat_timing rejected the registers behind the held clock gates as expected"

# Lane budgets in all four placements
lane-budgets: check-inputs
	$(CHECK_TIMING_INPUTS) $(CHECK_ROOT)/scripts/signoff/lane_budgets.py --work $(CHECK_BUILD)/lane_budgets/$(CHECK_STAGE)

lane-budgets-case: check-inputs
	mkdir -p $(CHECK_BUILD)/tests
	if $(CHECK_TIMING_INPUTS) $(CHECK_ROOT)/scripts/signoff/lane_budgets.py \
	    --table $(CHECK_ROOT)/tests/cases/lane_budgets_fork_top_100.csv --work $(CHECK_BUILD)/tests/lane_budgets \
	    > $(CHECK_BUILD)/tests/lane_budgets_case.log 2>&1; then \
	  echo "lane_budgets passed a fork budget of 100 ps"; exit 1; fi
	grep "FAIL fork in u_lane0: setup part .* against a budget of 100 ps" $(CHECK_BUILD)/tests/lane_budgets_case.log
	echo "lane_budgets rejected the fork budget as expected"

# Reserved M7 tracks at the top
reserved-m7:
	CHECK_ODB=$(CHECK_TOP_ODB) openroad -exit -no_init -threads 1 $(CHECK_ROOT)/scripts/signoff/reserved_m7.tcl

reserved-m7-case:
	mkdir -p $(CHECK_BUILD)/tests
	CASE_INPUT=$(CHECK_TOP_ODB) CASE_OUTPUT=$(CHECK_BUILD)/tests/reserved_m7_wire_on_track.odb \
	  openroad -exit -no_init -threads 1 $(CHECK_ROOT)/tests/cases/reserved_m7_wire_on_track.tcl
	if CHECK_ODB=$(CHECK_BUILD)/tests/reserved_m7_wire_on_track.odb openroad -exit -no_init -threads 1 \
	    $(CHECK_ROOT)/scripts/signoff/reserved_m7.tcl > $(CHECK_BUILD)/tests/reserved_m7_case.log 2>&1; then \
	  echo "reserved_m7 passed an M7 wire on a reserved track"; exit 1; fi
	grep "FAIL: wire of scan_en .* lies on reserved track" $(CHECK_BUILD)/tests/reserved_m7_case.log
	echo "reserved_m7 rejected the wire as expected"

# No top wire inside a lane's obstruction
lane-obstructions:
	CHECK_ODB=$(CHECK_TOP_ODB) openroad -exit -no_init -threads 1 $(CHECK_ROOT)/scripts/signoff/lane_obstructions.tcl
lane-obstructions-case:
	mkdir -p $(CHECK_BUILD)/tests
	CASE_INPUT=$(CHECK_TOP_ODB) CASE_OUTPUT=$(CHECK_BUILD)/tests/lane_obstruction_wire.odb \
	  openroad -exit -no_init -threads 1 $(CHECK_ROOT)/tests/cases/lane_obstruction_wire.tcl
	if CHECK_ODB=$(CHECK_BUILD)/tests/lane_obstruction_wire.odb openroad -exit -no_init -threads 1 \
	    $(CHECK_ROOT)/scripts/signoff/lane_obstructions.tcl > $(CHECK_BUILD)/tests/lane_obstructions_case.log 2>&1; then \
	  echo "lane_obstructions passed a top with an M6 wire inside u_lane0's obstruction"; exit 1; fi
	grep "FAIL: 1 top wire shapes of 1 nets lie inside lane obstructions" $(CHECK_BUILD)/tests/lane_obstructions_case.log
	echo "lane_obstructions rejected the wire as expected"
# SLVT share of each level, placed and final
slvt-share:
	CHECK_ODB="$(sort $(CHECK_ROOT)/build/flow/rdo_lane/place.odb $(CHECK_LANE_ODB) $(CHECK_ROOT)/build/flow/daisy_rdo/place.odb $(CHECK_TOP_ODB))" \
	  openroad -exit -no_init -threads 1 $(CHECK_ROOT)/scripts/signoff/slvt_share.tcl

slvt-share-case:
	mkdir -p $(CHECK_BUILD)/tests
	CASE_INPUT=$(CHECK_LANE_ODB) CASE_OUTPUT=$(CHECK_BUILD)/tests/slvt_share_swapped.odb \
	  openroad -exit -no_init -threads 1 $(CHECK_ROOT)/tests/cases/slvt_share_swapped.tcl
	if CHECK_ODB=$(CHECK_BUILD)/tests/slvt_share_swapped.odb openroad -exit -no_init -threads 1 \
	    $(CHECK_ROOT)/scripts/signoff/slvt_share.tcl > $(CHECK_BUILD)/tests/slvt_share_case.log 2>&1; then \
	  echo "slvt_share passed a lane with half its cells SLVT"; exit 1; fi
	grep "FAIL: .*slvt_share_swapped.odb has .*% SLVT cells" $(CHECK_BUILD)/tests/slvt_share_case.log
	echo "slvt_share rejected the swapped lane as expected"

# Lane utilization and channel widths
floorplan-check:
	cd $(CHECK_ROOT)/flow && FLOW_LEVEL=rdo_lane FLOW_STAGE=$(CHECK_STAGE) openroad -exit -no_init -threads 1 ../scripts/check_floorplan.tcl
	cd $(CHECK_ROOT)/flow && FLOW_LEVEL=daisy_rdo FLOW_STAGE=$(CHECK_STAGE) openroad -exit -no_init -threads 1 ../scripts/check_floorplan.tcl

floorplan-check-case:
	mkdir -p $(CHECK_BUILD)/tests
	CASE_INPUT=$(CHECK_LANE_ODB) CASE_OUTPUT=$(CHECK_BUILD)/tests/floorplan_lane_wire_on_m7.odb \
	  openroad -exit -no_init -threads 1 $(CHECK_ROOT)/tests/cases/floorplan_lane_wire_on_m7.tcl
	if FLOW_LEVEL=rdo_lane FLOW_STAGE=$(CHECK_STAGE) CHECK_ODB=$(CHECK_BUILD)/tests/floorplan_lane_wire_on_m7.odb \
	    openroad -exit -no_init -threads 1 $(CHECK_ROOT)/scripts/check_floorplan.tcl > $(CHECK_BUILD)/tests/floorplan_check_case.log 2>&1; then \
	  echo "check_floorplan passed a lane with scan_en routed on M7"; exit 1; fi
	grep "FAIL: 3 signal wire shapes lie above M6" $(CHECK_BUILD)/tests/floorplan_check_case.log
	echo "check_floorplan rejected the M7 wire as expected"

# No slew limit on clock paths, which would need a measurement of its own
clock-slew-grep:
	@if grep -n -e "set_max_transition.*-clock_path" $(CHECK_ROOT)/constraints/*.sdc; then echo "FAIL: a clock-path slew limit needs its own measurement"; exit 1; fi; echo "no set_max_transition -clock_path in constraints/"

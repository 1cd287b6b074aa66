# Steps of the test suite, sourced by run_tests.sh

# Model and vectors
step model python3 -m pytest -q tests/test_model.py

# Budgets, and the check failing on a sum of 814 ps
step budgets python3 scripts/check_budgets.py
step budgets_bad_case bash -c '! python3 scripts/check_budgets.py --constraints tests/cases/lane_budgets_sum_814.tcl'

# Report generators stopping on a port outside the budget table and on a path without its slack line
step budgets_as_built_bad_case bash -c 'if python3 scripts/budgets_as_built.py --run case \
  --work tests/cases/budgets_as_built_unknown_port --output build/tests/budgets_as_built_case.rst \
  > build/tests/budgets_as_built_case.out 2>&1; then exit 1; fi
  grep "lane port lane_busy matches 0 rows" build/tests/budgets_as_built_case.out'
step timing_excerpts_bad_case bash -c 'if python3 scripts/timing_excerpts.py --run case \
  --work tests/cases/timing_excerpts_no_slack --output build/tests/timing_excerpts_case.rst \
  > build/tests/timing_excerpts_case.out 2>&1; then exit 1; fi
  grep "path has no slack line" build/tests/timing_excerpts_case.out'

# Lane abstract cuts: a lane wire between two pins stays in the obstruction, the pins' own wires and vias do not,
# and an undefined via stops the script
step abstract_cutouts bash -c 'cp tests/cases/abstract_cutouts_wire_between_pins.lef build/tests/abstract_cutouts.lef &&
  python3 flow/abstract_pin_cutouts.py build/tests/abstract_cutouts.lef \
    --def tests/cases/abstract_cutouts_wire_between_pins.def \
    --tech-lef "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" &&
  grep -q "^     RECT  9.884 1.064 10.000 1.096 ;$" build/tests/abstract_cutouts.lef &&
  [ "$(grep -c "^     RECT  9\.[89]" build/tests/abstract_cutouts.lef)" -eq 1 ]'
step abstract_cutouts_bad_case bash -c 'cp tests/cases/abstract_cutouts_wire_between_pins.lef build/tests/abstract_cutouts_bad.lef
  if python3 flow/abstract_pin_cutouts.py build/tests/abstract_cutouts_bad.lef \
    --def tests/cases/abstract_cutouts_unknown_via.def \
    --tech-lef "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" > build/tests/abstract_cutouts_bad.out 2>&1; then
    exit 1
  fi
  grep "via VIA56_UNDEFINED is defined neither" build/tests/abstract_cutouts_bad.out'

# Run-B context bounds of the lane front, and the LASTY = 250 copy failing them
step run_b_ctx_proof scripts/run_b_ctx_proof.sh

# Function at both levels, beside the flow steps below
# These checks read only the RTL, the bench and design.json, and write to folders of their own.
function_checks() {
  signoff_step lane_function run -j 6 signoff/rdo_lane.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_lane_function
  signoff_step top_function run -j 6 signoff/daisy_rdo.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_top_function
}
background function function_checks

# Lane flow through global placement
step lane_flow make ci-flow FLOW_THREADS=8
signoff_step lane_early run signoff/rdo_lane.toml --early build/flow/rdo_lane/global_place.odb
step lane_floorplan make check-floorplan FLOW_THREADS=8
step lane_floorplan_bad_case make check-floorplan-case FLOW_THREADS=8

# Top constraints on its synthesized netlist
# The top's early check needs lane views; CI takes them from the placed lane, not the routed one.
step lane_place make lane-place FLOW_THREADS=8
step top_synth make top-synth FLOW_THREADS=8 LANE_VIEW_STAGE=place
signoff_step top_early run signoff/daisy_rdo.toml --early build/flow/daisy_rdo/synth.v

# Top floorplan and global placement on the placed lane's views, where the top's chains are stitched; the
# floorplan and scan target check on it, and the check failing on a chain that ends behind a clock gate; the lane
# obstruction check failing on a top wire inside a lane's obstruction
step top_global_place make top-floorplan top-global-place FLOW_THREADS=8
step top_floorplan make check-floorplan-top FLOW_THREADS=8
step top_floorplan_bad_case make check-floorplan-top-case FLOW_THREADS=8
step top_lane_obstructions_bad_case make check-lane-obstructions-top-case FLOW_THREADS=8

# Results of the function checks
collect

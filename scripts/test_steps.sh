# Steps of the test suite, sourced by run_tests.sh

# Model and vectors
step model python3 -m pytest -q tests/test_model.py

# Budgets, and the check failing on a sum of 814 ps
step budgets python3 scripts/check_budgets.py
step budgets_bad_case bash -c '! python3 scripts/check_budgets.py --constraints tests/cases/lane_budgets_sum_814.tcl'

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

# Results of the function checks
collect

# daisy-rdo build
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test model cases run-b-ctx-proof signoff signoff-lane signoff-top clean

all: test

# Run the continuous-integration suite
test:
	scripts/run_tests.sh

# Regenerate the scenario files from the reference model
cases:
	python3 model/gen_cases.py --output tests/cases

# Check the Murphi models (outside CI)
model:
	model/murphi/run.sh

# Prove the lane's run-B context bounds, and reject the LASTY = 250 copy
run-b-ctx-proof:
	scripts/run_b_ctx_proof.sh

# Rebuild both levels from synthesis to GDS, then judge them
# The two sign-off runs and the own checks run side by side on pinned core counts (4 + 8 + 4 of the 15).
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
signoff:
	$(MAKE) flow
	$(MAKE) -k -j 3 signoff-lane signoff-top own-checks

signoff-lane:
	signoff run signoff/rdo_lane.toml -j $(SIGNOFF_LANE_JOBS)

signoff-top:
	signoff run signoff/daisy_rdo.toml -j $(SIGNOFF_TOP_JOBS)

-include flow/flow.mk
-include flow/signoff.mk

clean:
	rm -rf build/*

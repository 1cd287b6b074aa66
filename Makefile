# daisy-rdo build
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test model cases run-b-ctx-proof signoff signoff-lane-beside signoff-levels signoff-lane signoff-top release clean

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
# The top's levels check reads the lane's own verdict on the same GDS, so the lane is judged first: as soon as its
# views exist, beside the top's flow, whose first half runs mostly on one core. The top is judged after its flow,
# beside the own checks, on pinned core counts (10 and 4 of the 15). `make signoff` fails at its end when the lane's
# verdict failed. Each level's run writes its figures to runs/signoff.csv (--record), so the table there is always
# that of the last `make signoff` in this checkout.
SIGNOFF_LANE_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 10
SIGNOFF_FLAGS ?= --record
LANE_SIGNOFF_FAILED := build/signoff/rdo_lane.failed
signoff:
	$(MAKE) lane-flow
	$(MAKE) -j 2 signoff-lane-beside top-flow
	$(MAKE) -k -j 2 signoff-top own-checks
	@if [ -e $(LANE_SIGNOFF_FAILED) ]; then echo "the lane's signoff run failed"; exit 1; fi

# The lane's verdict, kept as a marker so that the top's flow goes on beside it
signoff-lane-beside:
	rm -f $(LANE_SIGNOFF_FAILED)
	$(MAKE) signoff-lane || { mkdir -p $(dir $(LANE_SIGNOFF_FAILED)) && touch $(LANE_SIGNOFF_FAILED); }

signoff-levels:
	status=0; $(MAKE) signoff-lane || status=1; $(MAKE) signoff-top || status=1; exit $$status

signoff-lane:
	signoff run signoff/rdo_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/daisy_rdo.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS)

# The release bars on the databases that `make signoff` built: nothing may be open
release:
	status=0; signoff run signoff/rdo_lane.toml -j $(SIGNOFF_LANE_JOBS) --release --out build/signoff/release/rdo_lane || status=1; \
	signoff run signoff/daisy_rdo.toml -j $(SIGNOFF_TOP_JOBS) --release --out build/signoff/release/daisy_rdo || status=1; \
	exit $$status

-include flow/flow.mk
-include flow/signoff.mk

clean:
	rm -rf build/*

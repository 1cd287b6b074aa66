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
signoff:
	$(MAKE) flow
	$(MAKE) -k signoff-lane signoff-top own-checks

signoff-lane:
	signoff run signoff/rdo_lane.toml

signoff-top:
	signoff run signoff/daisy_rdo.toml

-include flow/flow.mk
-include flow/signoff.mk

clean:
	rm -rf build/*

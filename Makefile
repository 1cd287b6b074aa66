# daisy-rdo build
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test model cases signoff views clean

all: test

# Run the continuous-integration suite
test:
	scripts/run_tests.sh

# Regenerate the scenario files from the reference model
cases:
	python3 model/gen_cases.py --out tests/cases

# Check the Murphi models (outside CI)
model:
	model/murphi/run.sh

-include flow/flow.mk

clean:
	rm -rf build/*

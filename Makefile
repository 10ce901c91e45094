# Cuero-RDO build

SIGNOFF ?= signoff
PYTHON ?= python3
NUM_CORES ?= 8

.PHONY: all ci test model cases bench early signoff clean

all: ci

# Include the implementation flow
-include flow/flow.mk
-include flow/lane/backend.mk
-include flow/top/backend.mk
-include checks/checks.mk

# Run the landing checks
ci:
	bash .ci/run

# Check the reference model
test:
	$(PYTHON) -m pytest -q tests

# Regenerate the test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Run the testbench through the sign-off command
bench:
	$(SIGNOFF) run signoff/cuero_rdo.toml --only lock,design,bench --out build/signoff/bench

# Model-check the set-operation protocol and the store port
model:
	bash model/murphi/run_models.sh

clean:
	rm -rf build/*

# Run every landing check
.PHONY: check
check:
	bash tests/run_checks.sh

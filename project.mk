# Verification, sign-off and CI targets

SIGNOFF_CONFIG := signoff/tamarisk_hop.toml
SIGNOFF_CORES := 6
PYTHON := /usr/bin/python3

.PHONY: test ci lock function unit model-tests model early signoff-function

test: ci

ci: lock function unit model-tests ci-flow check-cases early

lock:
	signoff lock

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
		--out build/signoff/function -j $(SIGNOFF_CORES)

unit:
	tb/unit/run.sh

model-tests:
	$(PYTHON) -m pytest -q model

# Protocol models, outside CI
model:
	model/protocol/run.sh

# Constraints and taps on the placed database
early: $(OUT)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/global_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# Fandango-PFE build. Every stage writes under build/, which may be a link.

BURST_SLOTS ?= 24
NUM_THREADS ?= 8
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
CONFIG := signoff/fandango.toml

.PHONY: all bench mutants coverage cases early check ci signoff four_state four_state_eco2 clean

all: place

include flow/flow.mk
include model/model.mk
-include tests/checks.mk
-include eco/eco.mk
-include eco/eco2.mk
-include flow/views.mk

# FUNCTION

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff_mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff_coverage

cases:
	python3 model/make_cases.py --check

four_state:
	python3 tests/four_state.py

# The third revision's RTL, patched by eco/eco2.mk, with the same testbench
four_state_eco2: $(ECO2_FILELIST)
	python3 tests/four_state.py --filelist $(ECO2_FILELIST) --models $(ECO2_SRC)/tb/models --build build/four_state_eco2

# EARLY CHECKS ON THE PLACED DESIGN

early: place
	signoff run $(CONFIG) --early build/fandango/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff_early

check:
	python3 tests/run_checks.py

ci:
	bash .ci/run

# FULL SIGN-OFF

signoff:
	python3 tests/run_signoff.py $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/fandango build/signoff*

# Omdurman-ASRC build, test and sign-off entry points

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
SIGNOFF_CONFIG := signoff/asrc.toml

.PHONY: help cases model-test bench mutants coverage proofs early signoff ci clean

help:
	@echo "make cases        regenerate the test cases from the reference model"
	@echo "make model-test   reference model tests (pytest)"
	@echo "make bench        sign-off checks lock, design and bench on the RTL"
	@echo "make mutants      sign-off mutant check"
	@echo "make proofs       equivalence proofs of the mutants that no legal input shows"
	@echo "make synth floorplan place check-floorplan   flow stages"
	@echo "make early        sign-off early check on the placed database"
	@echo "make ci           what CI runs"

# Reference model and test cases

cases:
	$(PYTHON) tests/cases/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Sign-off checks on sources

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# Each proof also runs a weakened task that must fail (sby's expect fail)
proofs:
	mkdir -p build/proofs
	cd proofs && sby -f -j 2 --prefix ../build/proofs/divider divider.sby
	cd proofs && sby -f -j 2 --prefix ../build/proofs/reset_ready reset_ready.sby
	cd proofs && sby -f -j 2 --prefix ../build/proofs/partial_merge partial_merge.sby
	cd proofs && sby -f -j 2 --prefix ../build/proofs/pair_sum pair_sum.sby
	cd proofs && sby -f -j 2 --prefix ../build/proofs/decim_window decim_window.sby
	cd proofs && sby -f -j 2 --prefix ../build/proofs/frame_count frame_count.sby

include flow/flow.mk

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

ci:
	bash .ci/run

clean:
	rm -rf build/asrc build/signoff

# Marfik-CPI build, test and sign-off
SHELL := /bin/bash
CONFIG := signoff/marfik_cpi.toml
SIGNOFF_CORES ?= 8

.PHONY: all test cases check-cases bench function early floorplan-check signoff views clean

all: views

# test command of the README and CI
test: check-cases function place-ci early floorplan-check

# reference model cases
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function

early: place-ci
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place-ci
	python3 scripts/check_floorplan.py $(PLACED_ODB)

signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*

include flow/flow.mk

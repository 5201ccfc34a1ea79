# Marfik-CPI build, test and sign-off
SHELL := /bin/bash
CONFIG := signoff/marfik_cpi.toml
SIGNOFF_CORES ?= 8

.PHONY: all test cases check-cases bench function early signoff clean

# the flow ends at detailed placement for now
all: flow-place

# test command of the README and CI
test: check-cases function flow-ci early

# reference model cases
cases:
	python3 model/gen_cases.py

# the committed cases must be what the model gives now
check-cases:
	python3 model/test_model.py
	rm -rf build/cases-check
	python3 model/gen_cases.py --out build/cases-check > /dev/null
	diff -r tests/cases build/cases-check

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: flow-ci
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# the full sign-off; until the flow reaches a routed database most checks cannot run (signoff/pending)
signoff: flow-place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*

include flow/flow.mk

# Marfik-CPI build, test and sign-off
SHELL := /bin/bash
CONFIG := signoff/marfik_cpi.toml
SIGNOFF_CORES ?= 8

.PHONY: all test cases check-cases bench function lane-clock directed early signoff own-checks scan-shift four-state \
  clock-tree correlate-rc correlate-slack lane-density eco-wires area-power tech-setup clean

all: flow-final

# test command of the README and CI: the lane clock check and the directed
# tests, then the function checks and the flow up to global placement side by
# side, on 7 and 8 of the 15 cores
test: check-cases lane-clock directed
	$(MAKE) -j 2 function flow-ci SIGNOFF_CORES=7 FLOW_THREADS=8
	$(MAKE) early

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

# Each lane's gated clock against the specification's running and stopped edges, in every bench run on the
# RTL. A design with one lane's gate held open must fail every run.
LANE_CLOCK_JOBS ?= 4
lane-clock:
	python3 scripts/lane_clock.py --out build/lane_clock --jobs $(LANE_CLOCK_JOBS)
	python3 scripts/lane_clock.py --out build/lane_clock_spoiled --jobs $(LANE_CLOCK_JOBS) --spoil

# Directed tests at the ports: a core reset falling between core_clk edges, a CTRL.WINDOW write served next to
# a commit, and PASS_CYCLES read during a pass, each also on a copy of the RTL with the other LANES
DIRECTED_JOBS ?= 4
directed:
	python3 scripts/directed.py --out build/directed --jobs $(DIRECTED_JOBS)

early: flow-ci
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# The full sign-off of the routed block, then our own checks. Every step runs
# even when one before it fails, and the target fails if any did.
SIGNOFF_OUT = build/signoff/full
OWN_OUT = build/own
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
OPENROAD = openroad -no_init -no_splash -threads $(SIGNOFF_CORES) -exit

signoff: flow-final
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) --record || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: scan-shift four-state clock-tree correlate-rc correlate-slack lane-density eco-wires area-power

# each check also runs once on a spoiled input, where it must fail
scan-shift: flow-final
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --out $(OWN_OUT)/scan_shift
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --out $(OWN_OUT)/scan_shift_cut --cut 3

four-state: flow-final
	python3 scripts/four_state.py --netlist $(FINAL_NETLIST) --out $(OWN_OUT)/four_state
	python3 scripts/four_state.py --netlist $(FINAL_NETLIST) --out $(OWN_OUT)/four_state_spoil --spoil

clock-tree: flow-final
	mkdir -p $(OWN_OUT)
	for corner in slow fast; do \
	  libs="$(FLOW_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FLOW_FAST_LIBS)"; \
	  MARFIK_ODB=$(FINAL_ODB) MARFIK_SPEF=$(FINAL_SPEF) MARFIK_LIBS="$$libs" \
	  $(OPENROAD) -log $(OWN_OUT)/clock_tree_$$corner.log scripts/clock_tree_report.tcl > /dev/null \
	  || { tail -20 $(OWN_OUT)/clock_tree_$$corner.log; exit 1; }; \
	done

# the layer table against OpenRCX on the routed nets; a table scaled by 1.2 must fail (status 1)
correlate-rc: flow-final
	mkdir -p $(OWN_OUT)
	$(OPENROAD) -python tech/setup.py correlate --odb $(FINAL_ODB) --spef $(FINAL_SPEF) \
	  --output $(OWN_OUT)/layer_rc.csv
	$(OPENROAD) -python tech/setup.py correlate --odb $(FINAL_ODB) --spef $(FINAL_SPEF) \
	  --output $(OWN_OUT)/layer_rc_scaled.csv --scale-table 1.2; test $$? -eq 1

# Each stage's slack against the sign-off's own layout and extraction, whose
# worst slack must match its report; margins of 1 ps must fail (status 1).
SLACK_ARGS = --results $(FLOW_RESULTS) --final-odb $(SIGNOFF_OUT)/layout/final.odb \
  --final-spef $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef --signoff-report $(SIGNOFF_OUT)/report.json
correlate-slack: flow-final
	python3 scripts/stage_slack.py $(SLACK_ARGS) --out $(OWN_OUT)/stage_slack --threads $(SIGNOFF_CORES)
	sed -E '/^[a-z_]+,[0-9]/s/^([a-z_]+),[0-9.]+,/\1,0.001,/' tech/stage_margins.csv > $(OWN_OUT)/margins_tight.csv
	python3 scripts/stage_slack.py $(SLACK_ARGS) --out $(OWN_OUT)/stage_slack --output $(OWN_OUT)/stage_slack_tight.csv \
	  --margins $(OWN_OUT)/margins_tight.csv --reuse; test $$? -eq 1

# Density of each lane's cells after placement and the global-route usage over
# them (design review R5)
lane-density: flow-final
	mkdir -p $(OWN_OUT)
	$(OPENROAD) -python scripts/lane_density.py --place $(FLOW_RESULTS)/3_place.odb \
	  --route $(FLOW_RESULTS)/5_1_grt.odb --output $(OWN_OUT)/lane_density.csv

# The ECO stage must change the wires of the nets that it touched and of no
# other; a result with one untouched net moved must fail (status 1).
ECO_WIRES_ARGS = --before $(FLOW_RESULTS)/5_3_fillcell.odb --after $(FLOW_RESULTS)/5_4_eco.odb \
  --touched $(FLOW_REPORTS)/5_4_eco_touched.txt
eco-wires: flow-final
	mkdir -p $(OWN_OUT)
	$(OPENROAD) -python scripts/eco_wires.py $(ECO_WIRES_ARGS) --output $(OWN_OUT)/eco_wires.csv
	$(OPENROAD) -python scripts/eco_wires.py $(ECO_WIRES_ARGS) --output $(OWN_OUT)/eco_wires_spoil.csv --spoil; \
	  test $$? -eq 1

# Cells, area, wire and workload power by unit and purpose, on the sign-off's
# layout with its parasitics and activity; the power total must be the
# sign-off's, and a buffer that no naming rule places must fail (status 1).
# RUN names the run in the table's first line.
area-power: flow-final
	mkdir -p $(OWN_OUT)
	$(OPENROAD) -python scripts/area_power.py --signoff $(SIGNOFF_OUT) --out $(OWN_OUT)/area_power \
	  --output $(OWN_OUT)/area_power.csv $(if $(RUN),--run $(RUN))
	$(OPENROAD) -python scripts/area_power.py --signoff $(SIGNOFF_OUT) --out $(OWN_OUT)/area_power \
	  --output $(OWN_OUT)/area_power_spoiled.csv --spoil; test $$? -eq 1

# the cell list, layer RC table and stage margins from the kit and the committed runs
tech-setup:
	python3 tech/setup.py

clean:
	rm -rf build/*

include flow/flow.mk
include flow/handoff.mk

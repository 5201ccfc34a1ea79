# Implementation flow of marfik_cpi in ORFS, from synthesis to GDS.
# Each stage runs again when the content of its inputs changes: its stamp holds
# a hash of its files, its settings and the stage before, and is rewritten only
# when that hash changes.

FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

FLOW_WORK ?= build/flow
FLOW_THREADS ?= 8
FLOW_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_RTL_INCLUDES = $(wildcard $(FLOW_ROOT)/rtl/*.svh)
# The outline was frozen with the RTL at 2358.72 x 1179.36 um, so the core height is given. Emptied, the
# floorplan sizes the core from the synthesized area at 53% utilization.
FLOW_CORE_HEIGHT ?= 1164.24

FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/marfik_cpi/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/marfik_cpi/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/marfik_cpi/base
FLOW_PLAN = $(abspath $(FLOW_WORK))/plan
FLOW_LIBS = $(abspath $(FLOW_WORK))/libs

FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
  NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(abspath $(FLOW_RTL))" MARFIK_PLAN=$(FLOW_PLAN) MARFIK_LIBS=$(FLOW_LIBS)
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

FLOW_CONSTRAINTS = $(sort $(wildcard $(FLOW_ROOT)/constraints/*.sdc)) $(FLOW_DIR)/marfik_cpi.flow.sdc
FLOW_NETLIST_INPUTS = $(FLOW_RTL) $(FLOW_RTL_INCLUDES) $(FLOW_ROOT)/tech/cells_dont_use.txt $(FLOW_DIR)/config.mk \
  $(FLOW_DIR)/sram_libs.py
FLOW_SYNTH_INPUTS = $(FLOW_CONSTRAINTS)
FLOW_PLAN_INPUTS = $(FLOW_DIR)/floorplan.py
FLOW_FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/,make_tracks.tcl fastroute.tcl scan_swap.tcl macro_place.tcl pdn.tcl) \
  $(FLOW_DIR)/layer_rc_corners.tcl $(addprefix $(FLOW_ROOT)/tech/,layer_rc.tcl cells_fill.txt)
FLOW_PLACE_INPUTS = $(addprefix $(FLOW_DIR)/,scan_stitch.tcl pins.tcl)
FLOW_REPAIR_INPUTS = $(FLOW_DIR)/sram_pins.tcl
FLOW_CTS_INPUTS = $(addprefix $(FLOW_DIR)/,cts_pre.tcl cts_post.tcl config_route.mk)
FLOW_ECO_INPUTS = $(addprefix $(FLOW_DIR)/,eco.tcl eco_extract.tcl eco_route.py)
# Margins of the ECO's repair against Liberty's limits and the clocks. Slack
# moves between the repair's view and the routed result: on G4's routed block,
# with every net routed again, repair to +0.300 ns routed at +0.055 ns (run
# G5a). The setup margin is 0.5 ns.
FLOW_ECO_SETTINGS = MARFIK_ECO_SLEW_MARGIN=25 MARFIK_ECO_CAP_MARGIN=25 MARFIK_ECO_SETUP_MARGIN=0.5 MARFIK_ECO_HOLD_MARGIN=0.02
FLOW_CHECK_INPUTS = $(addprefix $(FLOW_DIR)/,check_constraints.tcl check_grid.tcl) $(FLOW_ROOT)/scripts/check_floorplan.py

# $(1) stage, $(2) files, $(3) settings, $(4) stage before, $(5) result that must exist
define flow-stamp
$(FLOW_STAMPS)/$(1).hash: flow-always $(if $(4),$(FLOW_STAMPS)/$(4).hash)
	@mkdir -p $(FLOW_STAMPS)
	@{ cat /dev/null $(2) | sha256sum; echo '$(3)'; cat $(if $(4),$(FLOW_STAMPS)/$(4).hash,/dev/null); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
	@test -f $(5) || rm -f $(FLOW_STAMPS)/$(1).done
endef

.PHONY: flow-always flow-synth flow-floorplan flow-global-place flow-place flow-cts flow-global-route flow-route flow-eco flow-final flow-check flow-ci flow-clean

$(eval $(call flow-stamp,netlist,$(FLOW_NETLIST_INPUTS),$(notdir $(FLOW_RTL)),,$(FLOW_RESULTS)/1_2_yosys.v))
$(eval $(call flow-stamp,synth,$(FLOW_SYNTH_INPUTS),,netlist,$(FLOW_RESULTS)/1_synth.odb))
$(eval $(call flow-stamp,plan,$(FLOW_PLAN_INPUTS),$(FLOW_CORE_HEIGHT),synth,$(FLOW_PLAN)/floorplan.mk))
$(eval $(call flow-stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS),,plan,$(FLOW_RESULTS)/2_floorplan.odb))
$(eval $(call flow-stamp,global_place,$(FLOW_PLACE_INPUTS),,floorplan,$(FLOW_RESULTS)/3_3_place_gp.odb))
$(eval $(call flow-stamp,place,$(FLOW_REPAIR_INPUTS),,global_place,$(FLOW_RESULTS)/3_place.odb))
$(eval $(call flow-stamp,cts,$(FLOW_CTS_INPUTS),,place,$(FLOW_RESULTS)/4_cts.odb))
$(eval $(call flow-stamp,global_route,,,cts,$(FLOW_RESULTS)/5_1_grt.odb))
$(eval $(call flow-stamp,route,,,global_route,$(FLOW_RESULTS)/5_route.odb))
$(eval $(call flow-stamp,eco,$(FLOW_ECO_INPUTS),$(FLOW_ECO_SETTINGS),route,$(FLOW_RESULTS)/5_4_eco.odb))
$(eval $(call flow-stamp,final,,,eco,$(FLOW_RESULTS)/6_final.gds))
$(eval $(call flow-stamp,check,$(FLOW_CHECK_INPUTS),,global_place,$(FLOW_REPORTS)/check_floorplan.log))

# synthesis, then the netlist and constraints in a database
$(FLOW_STAMPS)/netlist.done: $(FLOW_STAMPS)/netlist.hash
	python3 $(FLOW_DIR)/sram_libs.py $(FLOW_LIBS) $(FLOW_KIT_SRAM_SLOW_LIBS)
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys
	touch $@

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash $(FLOW_STAMPS)/netlist.done
	cp $(FLOW_DIR)/marfik_cpi.flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth
	touch $@

# floorplan drawn from the netlist, then the ORFS floorplan stage
$(FLOW_STAMPS)/plan.done: $(FLOW_STAMPS)/plan.hash $(FLOW_STAMPS)/synth.done
	$(FLOW_OPENROAD) -python $(FLOW_DIR)/floorplan.py $(FLOW_RESULTS)/1_synth.odb $(FLOW_PLAN) \
	  $(if $(FLOW_CORE_HEIGHT),--core-height $(FLOW_CORE_HEIGHT))
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/plan.done
	$(FLOW_ORFS) do-floorplan
	touch $@

# global placement, with the scan chains stitched and the pins placed in it
$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/global_place.hash $(FLOW_STAMPS)/floorplan.done
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# repair and detailed placement
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/global_place.done
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# clock tree, with the SRAM clock pins moved ahead of their registers
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/place.done
	$(FLOW_ORFS) do-cts
	touch $@

$(FLOW_STAMPS)/global_route.done: $(FLOW_STAMPS)/global_route.hash $(FLOW_STAMPS)/cts.done
	$(FLOW_ORFS) do-5_1_grt
	touch $@

# detailed routing with antenna repair, then filler cells
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/global_route.done
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Timing and electrical repair on the extracted routed block, then routing of
# the nets that it touched, with the wires of every other net kept. It starts
# from the filled routed database each time and replaces 5_route.odb with its
# result.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash $(FLOW_STAMPS)/route.done
	rm -f $(FLOW_RESULTS)/5_4_eco.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(FLOW_ECO_SETTINGS) \
	  MARFIK_SLOW_LIBS="$(FLOW_SLOW_LIBS)" MARFIK_FAST_LIBS="$(FLOW_FAST_LIBS)" \
	  MARFIK_ODB_IN=$(abspath $(FLOW_RESULTS))/5_3_fillcell.odb MARFIK_SDC_IN=$(abspath $(FLOW_RESULTS))/5_route.sdc \
	  MARFIK_ODB_OUT=$(abspath $(FLOW_RESULTS))/5_4_eco.odb MARFIK_SPEF_TMP=$(abspath $(FLOW_RESULTS))/5_4_eco.spef \
	  MARFIK_REPORT=$(abspath $(FLOW_REPORTS))/5_4_eco.rpt MARFIK_DRC_REPORT=$(abspath $(FLOW_REPORTS))/5_4_eco_drc.rpt \
	  MARFIK_TOUCHED=$(abspath $(FLOW_REPORTS))/5_4_eco_touched.txt \
	  MARFIK_RCX_RULES=$(FLOW_RCX_RULES)
	test -f $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

# metal fill, extraction and the final database, then the GDS
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(FLOW_STAMPS)/eco.done
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds
	touch $@

# Checks on the globally placed design: the constraints of every mode, the grid
# of the floorplan, and the floorplan and scan targets.
$(FLOW_STAMPS)/check.done: $(FLOW_STAMPS)/check.hash $(FLOW_STAMPS)/global_place.done
	mkdir -p $(FLOW_REPORTS)
	for mode in func shift; do \
	  MARFIK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb MARFIK_MODE=$$mode SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)" \
	  $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/check_$$mode.log $(FLOW_DIR)/check_constraints.tcl > /dev/null \
	  || { grep -v STA-1212 $(FLOW_REPORTS)/check_$$mode.log | tail -20; exit 1; }; \
	done
	MARFIK_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/check_grid.log $(FLOW_DIR)/check_grid.tcl > /dev/null \
	  || { tail -20 $(FLOW_REPORTS)/check_grid.log; exit 1; }
	$(FLOW_OPENROAD) -python $(FLOW_ROOT)/scripts/check_floorplan.py \
	  --odb $(FLOW_RESULTS)/3_3_place_gp.odb --plan $(FLOW_PLAN)/floorplan.json \
	  --config $(FLOW_DIR)/config.mk > $(FLOW_REPORTS)/check_floorplan.log \
	  || { grep -v '^pass' $(FLOW_REPORTS)/check_floorplan.log; exit 1; }
	grep -v '^pass' $(FLOW_REPORTS)/check_floorplan.log
	touch $@

FLOW_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FLOW_KIT_SRAM_SLOW_LIBS = $(foreach m,$(FLOW_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FLOW_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_KIT_SRAM_SLOW_LIBS)

FLOW_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

FLOW_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(FLOW_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

flow-synth: $(FLOW_STAMPS)/synth.done
flow-floorplan: $(FLOW_STAMPS)/floorplan.done
flow-global-place: $(FLOW_STAMPS)/global_place.done
flow-place: $(FLOW_STAMPS)/place.done
flow-cts: $(FLOW_STAMPS)/cts.done
flow-global-route: $(FLOW_STAMPS)/global_route.done
flow-route: $(FLOW_STAMPS)/route.done
flow-eco: $(FLOW_STAMPS)/eco.done
flow-final: $(FLOW_STAMPS)/final.done
flow-check: $(FLOW_STAMPS)/check.done
flow-ci: flow-check

flow-clean:
	rm -rf $(FLOW_WORK)

# an including makefile keeps its own default goal
.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)

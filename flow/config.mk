# marfik_cpi on IHP SG13G2, OpenROAD-flow-scripts design configuration

MARFIK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MARFIK_ROOT := $(abspath $(MARFIK_FLOW)/..)

export DESIGN_NAME = marfik_cpi
export DESIGN_NICKNAME = marfik_cpi
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# design
export VERILOG_FILES ?= $(sort $(wildcard $(MARFIK_ROOT)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS = $(MARFIK_ROOT)/rtl
export SDC_FILE = $(MARFIK_FLOW)/marfik_cpi.flow.sdc
export MARFIK_SDC = $(SDC_FILE)
export MARFIK_PLAN ?= $(abspath $(WORK_HOME))/plan

# SRAM views from the kit
MARFIK_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MARFIK_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MARFIK_SRAMS),$(MARFIK_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MARFIK_SRAMS),$(MARFIK_SRAM_DIR)/gds/$(m).gds)

# corners: slow for setup, fast for hold, SRAMs in both
export CORNERS = slow fast
# The SRAMs' slow views are run-time copies with a tighter input transition
# limit (flow/sram_libs.py), which flow.mk writes before synthesis.
export MARFIK_LIBS ?= $(abspath $(WORK_HOME))/libs
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(MARFIK_SRAMS),$(MARFIK_LIBS)/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(MARFIK_SRAMS),$(MARFIK_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# technology set-up (tech/setup.py)
export DONT_USE_CELLS = $(shell grep -v '^\#' $(MARFIK_ROOT)/tech/cells_dont_use.txt)
export FILL_CELLS = $(shell grep -v '^\#' $(MARFIK_ROOT)/tech/cells_fill.txt)
export LAYER_PARASITICS_FILE = $(MARFIK_FLOW)/layer_rc_corners.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
# Without -noabc the coarse synthesis maps the Kogge-Stone adders to near-ripple
# chains, which the final ABC pass cannot recover (a 40-bit add took 7.4 ns).
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 7142

# floorplan, from flow/floorplan.py once the netlist exists
-include $(MARFIK_PLAN)/floorplan.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(MARFIK_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(MARFIK_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(MARFIK_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MARFIK_FLOW)/macro_place.tcl
export MARFIK_MACRO_KEEPOUT = 10
export MACRO_PLACE_HALO = $(MARFIK_MACRO_KEEPOUT) $(MARFIK_MACRO_KEEPOUT)
export PDN_TCL = $(MARFIK_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
# the cells that drive each SRAM's inputs move to its pin edge before repair
export PRE_RESIZE_TCL = $(MARFIK_FLOW)/sram_pins.tcl
# Repair keeps 20% from Liberty's slew and load limits, for the estimate's
# error against extraction: in run G1 three SRAM data outputs that repair saw
# within 64 fF reached 83 fF once routed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MARFIK_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(MARFIK_FLOW)/pins.tcl

# routing: signals on Metal2 to Metal5, Metal1 inside the cells
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree, routing and finishing
include $(MARFIK_FLOW)/config_route.mk

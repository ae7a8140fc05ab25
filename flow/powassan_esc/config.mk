# Top level settings

export DESIGN_NAME      = powassan_esc
export DESIGN_NICKNAME  = powassan_esc
export PLATFORM         = asap7

TOP_FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(realpath $(TOP_FLOW_DIR)/../..)

# Engine views
# The views are made from the placed engine into the top's build folder,
# never committed. ENGINE_VIEWS can point at a placeholder until then.
export ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/flow_top/engine
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/esc_engine.lef

# Cell flavours, RVT first for taps, ties and fillers
export ASAP7_USE_VT    = RVT LVT SLVT

# Corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/esc_engine_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/esc_engine_fast.lib
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/esc_engine_slow.lib

# Constraints
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/powassan_esc.sdc

# Floorplan
# The stage needs a first outline; floorplan.tcl replaces it with the one
# derived from the engine's size.
export CORE_UTILIZATION  = 30
export CORE_ASPECT_RATIO = 1.3
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS     = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Routing layers
# Engines obstruct M1 to M5, so the top crosses them on M6 and M7 only.
# M8 and M9 carry the power mesh alone.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Wire estimates
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl

# Placement
export PLACE_DENSITY      = 0.45
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/buses.tcl

# Reports
export SKIP_REPORT_METRICS = 1

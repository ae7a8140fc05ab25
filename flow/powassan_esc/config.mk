# Top level settings

export DESIGN_NAME      = powassan_esc
export DESIGN_NICKNAME  = powassan_esc
export PLATFORM         = asap7

TOP_FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(realpath $(TOP_FLOW_DIR)/../..)

# Engine views, written by the engine's own flow from the routed engine
export ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/esc_engine/views
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/esc_engine.lef
export ADDITIONAL_GDS  = $(abspath $(ENGINE_VIEWS)/../final/esc_engine.gds)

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
export TOP_SDC = $(SDC_FILE)

# Floorplan
# The stage needs a first outline; floorplan.tcl replaces it with the one
# derived from the engine's size.
export CORE_UTILIZATION  = 30
export CORE_ASPECT_RATIO = 1.3
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS     = $(TOP_FLOW_DIR)/pin_regions.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Scan swap before the floorplan, stitching after the first global placement
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan.tcl

# Pins from the pin table, in the pin step after the first global placement
# that orders the scan chains. Placed with the floorplan, they moved that
# placement, and the rebuilt top missed setup at SS by 51.5 ps (run record
# top_pins).
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl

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
export TNS_END_PERCENT = 100

# Clock tree
# cts.tcl lays the clk and ring_clk trunks and their taps before the tree,
# the builder grows a tree under each register tap, and the taps are then
# delayed until the spine's registers meet the engines' registers, which lie
# the published clock latency behind the engines' pins. The port
# budgets are read again once the tree exists. The sink slew limit is the
# engine's: 90 ps at SS keeps register clock pins under 60 ps at TT.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_sink_slew 90 -distance_between_buffers 100 -clk_nets {clk_tap_south_net clk_tap_pair0_net clk_tap_pair1_net clk_tap_pair2_net clk_tap_pair3_net clk_tap_north_net ring_tap_south_net ring_tap_north_net}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl

# Timing repair, with a hold margin for what flat timing loses across the
# engines' borders, and a setup margin for what routing costs: repair at
# global routing reached +14.9 ps on the flow's estimate, and the routed top
# then read -17.2 ps at SS (run top-r4)
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 40

# Global routing, with more rounds to clear overflow
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Reports
export SKIP_REPORT_METRICS = 1

# Engine layout settings

ENGINE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(ENGINE_DIR)/../..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = esc_engine
export DESIGN_NICKNAME = esc_engine
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  esc_engine.sv esc_lane.sv esc_engine_ring.sv esc_exit_buffer.sv \
  esc_sram_64x28.sv esc_sram_64x256.sv esc_clock_gate.sv esc_sync.sv \
  esc_check_enable.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/esc_engine.sdc

# Libraries, RVT first for taps, ties and fillers
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners for timing repair, with the SRAMs' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan, macros and pins
export PRE_FLOORPLAN_TCL = $(ENGINE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(ENGINE_DIR)/pins.tcl
export PDN_TCL = $(ENGINE_DIR)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_DIR)/sram_vias.tcl

# Scan swap after the floorplan, stitching after the first global placement
export POST_FLOORPLAN_TCL = $(ENGINE_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(ENGINE_DIR)/scan.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement. Below the stock density of 0.60 the lanes' select logic spreads
# further. On the 56-row outline, 0.50 gave 105 ps of routed setup slack
# against 31 ps at 0.55.
export PLACE_DENSITY = 0.50
export TNS_END_PERCENT = 100

# Clock tree: the SRAM clock pins leave the tree builder's macro tree and join
# the register tree after it, and the port budgets are read again once the
# tree exists. The tree is built at SS, where clock slews are about 1.5 times
# those at TT, so a sink slew limit of 90 ps keeps every register clock pin
# under the 60 ps that the limits set at TT. The buffers are BUFx8 and
# larger: a branch of BUFx4 and BUFx6f drivers clocked 60 port registers
# 25 to 37 ps after the mean at SS (run engine-r4), against the 30 ps that
# the port budgets allow; without them the port registers lie within 12 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_sink_slew 90 \
  -buf_list {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ENGINE_DIR)/cts.tcl
export POST_CTS_TCL = $(ENGINE_DIR)/cts.tcl
export ENGINE_SDC = $(SDC_FILE)

# Timing repair, with a hold margin for the 4 to 6 ps that flat timing loses
# inside a block
export HOLD_SLACK_MARGIN = 20

# Global routing, with more rounds to clear overflow
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

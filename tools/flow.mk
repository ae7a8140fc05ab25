# Synthesis and layout rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_THREADS ?= 8
SYNTH_THREADS ?= 4

# Cells the flow never places. The platform sets this list itself, so it
# must come from the command line; DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Engine
ENGINE_BUILD = $(CURDIR)/build/flow_engine
ENGINE_SYNTH = $(ENGINE_BUILD)/synth
ENGINE_NETLIST = $(ENGINE_SYNTH)/esc_engine.v
ENGINE_RESULTS = $(ENGINE_BUILD)/results/asap7/esc_engine/base
ENGINE_CONFIG = $(CURDIR)/flow/esc_engine/config.mk
ENGINE_SDC = $(CURDIR)/flow/constraints/esc_engine.sdc
ENGINE_RTL = $(addprefix $(CURDIR)/rtl/, \
  esc_engine.sv esc_lane.sv esc_engine_ring.sv esc_exit_buffer.sv \
  esc_sram_64x28.sv esc_sram_64x256.sv esc_clock_gate.sv esc_sync.sv)
ENGINE_PARAMETERS ?=

ENGINE_FLOW = cd $(ENGINE_BUILD) && $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ENGINE_CONFIG) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(ENGINE_NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(ENGINE_RESULTS)/1_2_yosys.v \
  -o $(ENGINE_RESULTS)/1_2_yosys.sdc

# Top, with the engine read as a hardened block: its Liberty once it has one,
# else a black box
TOP_SYNTH ?= $(CURDIR)/build/flow_top/synth
TOP_NETLIST = $(TOP_SYNTH)/powassan_esc.v
TOP_SDC = $(CURDIR)/flow/constraints/powassan_esc.sdc
TOP_RTL = $(addprefix $(CURDIR)/rtl/, \
  powassan_esc.sv esc_spine_south.sv esc_station.sv esc_topk.sv esc_spine_north.sv \
  esc_engine.sv esc_lane.sv esc_engine_ring.sv esc_exit_buffer.sv \
  esc_sram_64x28.sv esc_sram_64x256.sv esc_clock_gate.sv esc_sync.sv)
TOP_BLOCK_LIBS ?=

.PHONY: engine_synth engine_place engine_place_clean engine_place_timing engine_place_check engine_picture top_synth

# Synthesize the engine
engine_synth: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_RTL) $(ENGINE_SDC) $(CURDIR)/tools/synth.tcl
	mkdir -p $(ENGINE_SYNTH)
	PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_TOP=esc_engine \
	SYNTH_RTL="$(ENGINE_RTL)" \
	SYNTH_PARAMETERS="$(ENGINE_PARAMETERS)" \
	SYNTH_BLOCKS= \
	SYNTH_BLOCK_LIBS= \
	SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_VT="L R SL" \
	SYNTH_EFFORT=medium \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_REPORTS=$(ENGINE_SYNTH) \
	SYNTH_OUTPUT=$@ \
	$(GATESYN) $(CURDIR)/tools/synth.tcl > $(ENGINE_SYNTH)/synth.log 2>&1 \
	|| (tail -20 $(ENGINE_SYNTH)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(ENGINE_SYNTH)/synth.log

# Hand the netlist to the flow, dropping every later stage of an older one
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) $(ENGINE_SDC)
	mkdir -p $(ENGINE_RESULTS)
	rm -f $(ENGINE_RESULTS)/*.odb $(ENGINE_RESULTS)/*.sdc
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	cp $(ENGINE_NETLIST) $@

# Place the engine, from the floorplan through detailed placement
engine_place: $(ENGINE_RESULTS)/1_2_yosys.v
	$(ENGINE_FLOW) place
	echo 'read_db $(ENGINE_RESULTS)/3_place.odb; write_def $(ENGINE_BUILD)/esc_engine_placed.def' \
	  > $(ENGINE_BUILD)/write_def.tcl
	$(LAYPNR) -exit $(ENGINE_BUILD)/write_def.tcl > $(ENGINE_BUILD)/write_def.log 2>&1

# Drop the layout stages, so that the next run makes them all again
engine_place_clean:
	rm -f $(ENGINE_RESULTS)/*.odb $(ENGINE_RESULTS)/*.sdc $(ENGINE_RESULTS)/1_2_yosys.v

# Time the placed engine at SS
engine_place_timing:
	TIMING_ODB=$(ENGINE_RESULTS)/3_place.odb \
	TIMING_SDC=$(ENGINE_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(SYNTH_THREADS) -exit $(CURDIR)/flow/esc_engine/place_timing.tcl \
	  > $(ENGINE_BUILD)/place_timing.log 2>&1
	grep -E "^(worst slack|tns)" $(ENGINE_BUILD)/place_timing.log

# Hold the placed engine to its floorplan and scan targets
engine_place_check:
	CHECK_DEF=$(ENGINE_BUILD)/esc_engine_placed.def \
	CHECK_CONFIG=$(ENGINE_CONFIG) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/checks/floorplan_check.tcl

# Draw the placed engine
engine_picture:
	PICTURE_DEF=$(ENGINE_BUILD)/esc_engine_placed.def \
	PICTURE_FILE=$(ENGINE_BUILD)/engine_placed.png \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/esc_engine/picture.tcl

# Synthesize the top
top_synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_BLOCK_LIBS) $(CURDIR)/tools/synth.tcl
	mkdir -p $(TOP_SYNTH)
	PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_TOP=powassan_esc \
	SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_PARAMETERS= \
	SYNTH_BLOCKS=esc_engine \
	SYNTH_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_VT="L R SL" \
	SYNTH_EFFORT=medium \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_REPORTS=$(TOP_SYNTH) \
	SYNTH_OUTPUT=$@ \
	$(GATESYN) $(CURDIR)/tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
	|| (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(TOP_SYNTH)/synth.log

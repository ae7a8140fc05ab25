# Top level rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_THREADS ?= 8
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_BUILD = $(CURDIR)/build/flow_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/powassan_esc/base
TOP_CONFIG = $(CURDIR)/flow/powassan_esc/config.mk

# Engine views, made from the placed engine
TOP_ENGINE_ODB ?= $(CURDIR)/build/flow_engine/results/asap7/esc_engine/base/3_place.odb
TOP_ENGINE_SDC = $(CURDIR)/flow/constraints/esc_engine.sdc
TOP_ENGINE_VIEWS ?= $(TOP_BUILD)/engine
TOP_ENGINE_FILES = $(addprefix $(TOP_ENGINE_VIEWS)/, esc_engine.lef esc_engine_slow.lib esc_engine_fast.lib)

TOP_FLOW = cd $(TOP_BUILD) && $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD) \
  ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(TOP_RESULTS)/1_2_yosys.v \
  -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top_engine_views top_place top_timing top_picture top_place_check

# Write the engine's LEF and timing views, one corner a session, whenever
# the engine has been placed again
top_engine_views: $(TOP_ENGINE_FILES)

$(TOP_ENGINE_FILES) &: $(wildcard $(TOP_ENGINE_ODB))
	mkdir -p $(TOP_ENGINE_VIEWS)
	for corner in slow fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_ENGINE_VIEWS) \
	  ENGINE_ODB=$(TOP_ENGINE_ODB) ENGINE_SDC=$(TOP_ENGINE_SDC) \
	  $(LAYPNR) -exit $(CURDIR)/flow/powassan_esc/engine_views.tcl \
	    > $(TOP_ENGINE_VIEWS)/views_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_ENGINE_VIEWS)/views_$$corner.log; exit 1; }; \
	done

# Hand the netlist of flow.mk's top_synth to the flow, dropping every later
# stage of an older one
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_ENGINE_FILES)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/*.odb $(TOP_RESULTS)/*.sdc
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

# Place the top through global placement, and write it as DEF. The flow
# does not follow its hooks, so every stage from the floorplan is redone.
top_place: $(TOP_RESULTS)/1_2_yosys.v
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb
	echo 'read_db $(TOP_RESULTS)/3_3_place_gp.odb; write_def $(TOP_BUILD)/powassan_esc_placed.def' \
	  > $(TOP_BUILD)/write_def.tcl
	$(LAYPNR) -exit $(TOP_BUILD)/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1

# Report the placed timing at SS
top_timing:
	PLATFORM_DIR=$(PLATFORM_DIR) \
	TIMING_ODB=$(TOP_RESULTS)/3_3_place_gp.odb \
	TIMING_SDC=$(TOP_SDC) \
	ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
	$(LAYPNR) -exit $(CURDIR)/flow/powassan_esc/place_timing.tcl \
	  > $(TOP_BUILD)/top_placed_timing.txt 2>&1
	grep -E "^(worst slack|tns)" $(TOP_BUILD)/top_placed_timing.txt

# Draw the placed top
top_picture:
	PICTURE_DEF=$(TOP_BUILD)/powassan_esc_placed.def \
	PICTURE_FILE=$(TOP_BUILD)/top_placed.png \
	ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/powassan_esc/picture.tcl

# Hold the placed top to its floorplan targets
top_place_check:
	CHECK_DEF=$(TOP_BUILD)/powassan_esc_placed.def \
	CHECK_CONFIG=$(TOP_CONFIG) \
	CHECK_SOURCES=$(CURDIR)/flow/powassan_esc/power_sources.toml \
	ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_init -exit $(CURDIR)/flow/checks/top_floorplan_check.tcl

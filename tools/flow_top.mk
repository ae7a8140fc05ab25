# Top level rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_THREADS ?= 8
SYNTH_THREADS ?= 4
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_BUILD = $(CURDIR)/build/$(TOP_LEVEL)
TOP_RESULTS = $(TOP_BUILD)/results/asap7/powassan_esc/base
TOP_LOGS = $(TOP_BUILD)/logs/asap7/powassan_esc/base
TOP_CONFIG = $(CURDIR)/flow/powassan_esc/config.mk
TOP_SCRIPTS = $(CURDIR)/flow/powassan_esc

# Engine views, as the engine's rules write them from the routed engine
TOP_ENGINE_VIEWS = $(ENGINE_BUILD)/views
TOP_ENGINE_FILES = $(addprefix $(TOP_ENGINE_VIEWS)/, \
  esc_engine.lef esc_engine_slow.lib esc_engine_fast.lib esc_engine_typical.lib \
  esc_engine_slow.latency esc_engine_fast.latency esc_engine_typical.latency)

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

.PHONY: top_global_place top_place top_cts top_grt top_route top_final top_timing \
  top_place_check top_pictures top_drop top_ci top_eco top_eco_stage

# Build the engine's views when there are none. After the engine changes,
# run make engine_views, which the top's netlist and layout then follow.
$(TOP_ENGINE_FILES) &:
	$(MAKE) --no-print-directory engine_views

# Hand the netlist to the flow, dropping every later stage of an older one.
# A netlist and constraints of the same content keep the stages; the engine's
# views are stamped with the floorplan below.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_ENGINE_FILES)
	mkdir -p $(TOP_RESULTS)
	if cmp -s $(TOP_NETLIST) $@ && cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; then \
	  touch $@; \
	else \
	  rm -f $(TOP_RESULTS)/*.odb $(TOP_RESULTS)/*.sdc $(TOP_RESULTS)/*.def \
	    $(TOP_RESULTS)/*.gds $(TOP_RESULTS)/*.spef $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/route.guide; \
	  cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; \
	  cp $(TOP_NETLIST) $@; \
	fi

# Drop the first stage whose settings, hooks or engine views changed in
# content, and every later one
TOP_STAGE_INPUTS = \
  floorplan=$(TOP_CONFIG),$(TOP_SDC),$(subst $(space),$(comma),$(strip $(TOP_ENGINE_FILES) \
    $(addprefix $(TOP_SCRIPTS)/,floorplan.tcl pins.tcl pins.csv pin_regions.tcl pdn.tcl scan.tcl parasitics.tcl) \
    $(wildcard $(CURDIR)/flow/common/*.tcl))) \
  place=$(TOP_SCRIPTS)/buses.tcl \
  cts=$(TOP_SCRIPTS)/cts.tcl

# Run the layout flow stage by stage. A stage whose database exists is not
# run again unless its inputs above changed; make top_drop FROM=cts drops
# a stage and every later one by hand.
top_global_place: $(TOP_RESULTS)/1_2_yosys.v
	stage=$$(scripts/stage_stamp.sh $(TOP_RESULTS) $(TOP_STAGE_INPUTS)) \
	&& case "$$stage" in \
	  floorplan) cd $(TOP_RESULTS) && rm -f $(TOP_DROP_floorplan) ;; \
	  place) cd $(TOP_RESULTS) && rm -f $(TOP_DROP_place) ;; \
	  cts) cd $(TOP_RESULTS) && rm -f $(TOP_DROP_cts) ;; \
	  final) cd $(TOP_RESULTS) && rm -f $(TOP_DROP_final) ;; \
	esac \
	&& if [ -n "$$stage" ]; then echo "Stages from $$stage dropped: their inputs changed"; fi
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb
	mkdir -p $(TOP_BUILD)/placed
	test $(TOP_BUILD)/placed/powassan_esc.def -nt $(TOP_RESULTS)/3_3_place_gp.odb \
	|| DEF_ODB=$(TOP_RESULTS)/3_3_place_gp.odb DEF_FILE=$(TOP_BUILD)/placed/powassan_esc.def \
	  $(LAYPNR) -threads $(SYNTH_THREADS) -exit $(TOP_SCRIPTS)/write_def.tcl > $(TOP_BUILD)/placed/write_def.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/placed/write_def.log; exit 1)
	grep "^Scan:" $(TOP_LOGS)/2_1_floorplan.log $(TOP_LOGS)/3_1_place_gp_skip_io.log
	grep "^Bus " $(TOP_LOGS)/3_3_place_gp.log

top_place: top_global_place
	$(TOP_FLOW) place

top_cts: top_place
	$(TOP_FLOW) cts

# Print the congestion and setup slack of global routing, which are judged
# before detailed routing starts
top_grt: top_cts
	$(TOP_FLOW) grt
	grep "GRT-9011" $(TOP_LOGS)/5_1_grt.log | tail -1
	grep "GRT-9010" $(TOP_LOGS)/5_1_grt.log | tail -1
	$(MAKE) --no-print-directory top_timing TIMING_STAGE=grt TIMING_CORNER=slow TIMING_MODE=func

top_route: top_grt
	$(TOP_FLOW) route
	grep "Number of violations" $(TOP_LOGS)/5_2_route.log | tail -1

# Fill, write the final database, DEF, netlist and SPEF, and stream the GDS
# with the engine's merged in. The stock merge drew the cells that the
# engine's GDS shares with the top twice, and joined a via of the top's DEF
# with the engine's via of the same name; the final GDS comes from the
# project's merge (flow/common/merge_gds.py), which draws each cell once.
KLAYOUT ?= klayout
TOP_CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)

top_final: top_route
	$(TOP_FLOW) finish
	$(MAKE) --no-print-directory top_eco_stage
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_ECO)/powassan_esc.def $(TOP_BUILD)/final/powassan_esc.def
	$(KLAYOUT) -zz -r $(CURDIR)/flow/common/merge_gds.py -rd design=powassan_esc \
	  -rd def=$(TOP_ECO_RESULTS)/6_final.def \
	  -rd tech=$(TOP_BUILD)/objects/asap7/powassan_esc/eco/klayout.lyt \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks=$(ENGINE_BUILD)/final/esc_engine.gds \
	  -rd allow_empty='fakeram.*' -rd out=$(TOP_BUILD)/final/powassan_esc.gds \
	  > $(TOP_BUILD)/final/merge_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/final/merge_gds.log; exit 1; }
	grep "merge_gds: wrote" $(TOP_BUILD)/final/merge_gds.log
	cp $(TOP_ECO)/powassan_esc.v $(TOP_BUILD)/final/powassan_esc.v
	cp $(TOP_ECO)/powassan_esc.spef $(TOP_BUILD)/final/powassan_esc.spef

# Repair the routed top's last hold misses at one corner and mode, and
# stream the result as the flow's variant eco; the final top is the ECO's.
# The ECO runs again when the routed database, its script or the
# constraints change in content.
TOP_ECO = $(TOP_BUILD)/eco
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/powassan_esc/eco
TOP_ECO_CORNER ?= fast
TOP_ECO_MODE ?= shift
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_TAP_CORNER ?= slow
# Hold passes on the routed and trimmed taps, each corners:mode:margin in a
# session of its own. The first times SS and FF together in the flow's own
# mode, which times functional setup, so that no hold buffer takes setup
# at either corner: repaired one corner at a time, FF's buffers on
# north_ready took 27.7 ps of setup at SS (run top-r14). A pass at SS alone
# then repairs what the first left: with both corners loaded it left
# south_valid's paths to expect_beat and the ready 2.8 ps short of hold at
# SS (run top-f9). The shift passes repair only what the flow's mode leaves
# untimed, the scan outputs. Every pass aims at the one hold margin of
# TOP_ECO_HOLD_MARGIN, on the parasitics of the shared extraction, which are
# the sign-off's.
TOP_ECO_HOLD_PASSES ?= slow+fast:flow slow:flow fast:shift slow:shift
# Setup slack that the hold passes keep at SS
TOP_ECO_SETUP_MARGIN ?= 6
TOP_ECO_EXTRACT = EXTRACT_LEFS="$(EXTRACT_CELL_LEFS) $(TOP_ENGINE_VIEWS)/esc_engine.lef" EXTRACT_COMMAND="$(EXTRACT_COMMAND)"

top_eco: top_final

top_eco_stage:
	mkdir -p $(TOP_ECO) $(TOP_ECO_RESULTS) $(TOP_BUILD)/logs/asap7/powassan_esc/eco $(TOP_BUILD)/reports/asap7/powassan_esc/eco
	stage=$$(scripts/stage_stamp.sh $(TOP_ECO) \
	  eco=$(TOP_RESULTS)/6_final.odb,$(TOP_SCRIPTS)/eco.tcl,$(TOP_SDC),$(CURDIR)/tools/flow_top.mk,$(CURDIR)/tools/flow.mk,$(CURDIR)/flow/extraction/extract.tcl,$(CURDIR)/flow/extraction/session.tcl) \
	&& if [ -z "$$stage" ] && [ -f $(TOP_ECO_RESULTS)/6_final.gds ]; then \
	  echo "ECO: current"; exit 0; \
	fi \
	&& rm -f $(TOP_ECO_RESULTS)/6_final.gds \
	&& PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) $(TOP_ECO_EXTRACT) \
	ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_SDC) ECO_DIR=$(TOP_ECO) \
	ECO_CORNER=$(TOP_ECO_TAP_CORNER) ECO_MODE=$(TOP_ECO_MODE) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	ECO_MEASURE=$(TOP_ECO)/taps_$(TOP_ECO_TAP_CORNER).txt \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit $(TOP_SCRIPTS)/eco.tcl > $(TOP_ECO)/eco_taps.log 2>&1 \
	|| { tail -30 $(TOP_ECO)/eco_taps.log; rm -f $(TOP_ECO)/.stamp_eco; exit 1; }; \
	grep -E "^ECO" $(TOP_ECO)/eco_taps.log \
	&& PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) $(TOP_ECO_EXTRACT) \
	ECO_TAPS=$(TOP_ECO)/taps_$(TOP_ECO_TAP_CORNER).txt ECO_TAPS_ONLY=1 \
	ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_SDC) ECO_DIR=$(TOP_ECO) \
	ECO_CORNER=$(TOP_ECO_CORNER) ECO_MODE=$(TOP_ECO_MODE) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	ECO_DONT_USE="$(FLOW_DONT_USE)" \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit $(TOP_SCRIPTS)/eco.tcl > $(TOP_ECO)/eco.log 2>&1 \
	|| { tail -30 $(TOP_ECO)/eco.log; rm -f $(TOP_ECO)/.stamp_eco; exit 1; }
	grep -E "^(ECO|worst slack)" $(TOP_ECO)/eco.log
	for pass in $(TOP_ECO_HOLD_PASSES); do \
	  corner=$${pass%%:*}; corner=$${corner//+/ }; mode=$${pass#*:}; \
	  log=$(TOP_ECO)/eco_hold_$${corner// /_}_$$mode.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) $(TOP_ECO_EXTRACT) \
	  ECO_ODB=$(TOP_ECO)/powassan_esc.odb ECO_SDC=$(TOP_SDC) ECO_DIR=$(TOP_ECO) \
	  ECO_CORNER="$$corner" ECO_MODE=$$mode ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_SCAN_OUT_ONLY=1 ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_DONT_USE="$(FLOW_DONT_USE)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit $(TOP_SCRIPTS)/eco.tcl > $$log 2>&1 \
	  || { tail -30 $$log; rm -f $(TOP_ECO)/.stamp_eco; exit 1; }; \
	  grep -E "^(ECO|worst slack)" $$log; \
	done
	test -f $(TOP_ECO_RESULTS)/6_final.gds || { \
	  cp $(TOP_ECO)/powassan_esc.def $(TOP_ECO_RESULTS)/6_final.def \
	  && $(TOP_FLOW) FLOW_VARIANT=eco do-gds; }

# Drop a stage and every later one
TOP_DROP_floorplan = 2_* 3_* 4_* 5_* 6_* route.guide
TOP_DROP_place = 3_* 4_* 5_* 6_* route.guide
TOP_DROP_cts = 4_* 5_* 6_* route.guide
TOP_DROP_grt = 5_* 6_* route.guide
TOP_DROP_route = 5_2_* 5_3_* 5_route.* 6_*
TOP_DROP_final = 6_*

top_drop:
	test -n "$(TOP_DROP_$(FROM))" || (echo "FROM must be floorplan, place, cts, grt, route or final"; exit 1)
	cd $(TOP_RESULTS) && rm -f $(TOP_DROP_$(FROM))

# Time a stage at one corner and in one mode: TIMING_STAGE is place, cts,
# grt or route, TIMING_CORNER slow or fast, TIMING_MODE func or shift
TIMING_MODE ?= func
TOP_TIMING_ODB_place = $(TOP_RESULTS)/3_place.odb
TOP_TIMING_ODB_cts = $(TOP_RESULTS)/4_cts.odb
TOP_TIMING_ODB_grt = $(TOP_RESULTS)/5_1_grt.odb
TOP_TIMING_ODB_route = $(TOP_RESULTS)/6_final.odb
TOP_TIMING_ODB_eco = $(TOP_ECO)/powassan_esc.odb
TOP_TIMING_REPORT = $(TOP_BUILD)/timing/$(TIMING_STAGE)_$(TIMING_CORNER)_$(TIMING_MODE).txt

top_timing:
	test -n "$(TOP_TIMING_ODB_$(TIMING_STAGE))" || (echo "TIMING_STAGE must be place, cts, grt, route or eco"; exit 1)
	mkdir -p $(TOP_BUILD)/timing
	TIMING_ODB=$(TOP_TIMING_ODB_$(TIMING_STAGE)) \
	TIMING_STAGE=$(TIMING_STAGE) \
	TIMING_CORNER=$(TIMING_CORNER) \
	TIMING_MODE=$(TIMING_MODE) \
	TIMING_SDC=$(TOP_SDC) \
	TIMING_DIR=$(TOP_BUILD)/timing \
	ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_ECO_EXTRACT) \
	$(LAYPNR) -threads $(SYNTH_THREADS) -exit $(TOP_SCRIPTS)/timing.tcl \
	  > $(TOP_TIMING_REPORT) 2>&1 || (tail -20 $(TOP_TIMING_REPORT); exit 1)
	grep -E "^(worst slack|tns)" $(TOP_TIMING_REPORT)

# Hold the placed top to its floorplan targets
top_place_check: top_global_place
	CHECK_DEF=$(TOP_BUILD)/placed/powassan_esc.def \
	CHECK_CONFIG=$(TOP_CONFIG) \
	CHECK_SOURCES=$(TOP_SCRIPTS)/power_sources.toml \
	ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_init -threads $(SYNTH_THREADS) -exit $(CURDIR)/flow/checks/top_floorplan_check.tcl

# Draw the placed and the routed top
top_pictures: top_global_place top_final
	mkdir -p $(TOP_BUILD)/pictures
	for stage in placed final; do \
	  PICTURE_DEF=$(TOP_BUILD)/$$stage/powassan_esc.def \
	  PICTURE_FILE=$(TOP_BUILD)/pictures/top_$$stage.png \
	  ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(SYNTH_THREADS) -exit $(TOP_SCRIPTS)/picture.tcl || exit 1; \
	done

# Check the top as CI does: synthesis, the flow through global placement,
# and the floorplan and scan check on that placement
top_ci: top_synth top_place_check

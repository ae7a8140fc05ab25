# Synthesis and layout rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
FLOW_THREADS ?= 8
comma := ,
space := $(subst ,, )
SYNTH_THREADS ?= 4

# Parasitics of every routed layout, from the shared extraction script run
# by OpenROAD on the layout's DEF: the router's own extraction did not agree
# with the sign-off's (runs/extraction.rst)
EXTRACT_THREADS ?= 4
EXTRACT_COMMAND = $(OPENROAD) -no_splash -no_init -threads $(EXTRACT_THREADS) -exit $(CURDIR)/flow/extraction/extract.tcl
EXTRACT_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
EXTRACT_ENGINE_LEFS = $(EXTRACT_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Time the inputs of a gate one by one in the sessions that time a routed
# layout, as the sign-off's timer does. The router's timer takes inputs that
# carry one signal as switching together, which read endpoint slacks up to
# 30 ps worse than the sign-off on the same parasitics: the ECO left -3.4 ps
# of hold on the 1.1 GHz top where the sign-off read +1.1 ps (top-f14).
export TIMER_SETTINGS = set_joint_inputs 0

# Cells the flow never places. The platform sets this list itself, so it
# must come from the command line; DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Engine
ENGINE_BUILD = $(CURDIR)/build/$(ENGINE_LEVEL)
ENGINE_SYNTH = $(ENGINE_BUILD)/synth
ENGINE_NETLIST = $(ENGINE_SYNTH)/esc_engine.v
ENGINE_RESULTS = $(ENGINE_BUILD)/results/asap7/esc_engine/base
ENGINE_LOGS = $(ENGINE_BUILD)/logs/asap7/esc_engine/base
ENGINE_CONFIG = $(CURDIR)/flow/esc_engine/config.mk
ENGINE_SCRIPTS = $(CURDIR)/flow/esc_engine
ENGINE_SDC = $(CURDIR)/flow/constraints/esc_engine.sdc
ENGINE_RTL = $(addprefix $(CURDIR)/rtl/, \
  esc_engine.sv esc_lane.sv esc_engine_ring.sv esc_exit_buffer.sv \
  esc_sram_64x28.sv esc_sram_64x256.sv esc_clock_gate.sv esc_sync.sv \
  esc_check_enable.sv)
ENGINE_PARAMETERS ?=

ENGINE_FLOW = cd $(ENGINE_BUILD) && $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ENGINE_CONFIG) \
  WORK_HOME=$(ENGINE_BUILD) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(ENGINE_NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(ENGINE_RESULTS)/1_2_yosys.v \
  -o $(ENGINE_RESULTS)/1_2_yosys.sdc

# Top, with the engine read as a hardened block by its slow timing view, and
# the spine units kept as modules so that the layout can fence their cells
TOP_SYNTH ?= $(CURDIR)/build/$(TOP_LEVEL)/synth
TOP_NETLIST = $(TOP_SYNTH)/powassan_esc.v
TOP_SDC = $(CURDIR)/flow/constraints/powassan_esc.sdc
TOP_SYNTH_BUDGETS = $(CURDIR)/flow/constraints/powassan_esc_synth.sdc
TOP_RTL = $(addprefix $(CURDIR)/rtl/, \
  powassan_esc.sv esc_spine_south.sv esc_station.sv esc_topk.sv esc_spine_north.sv \
  esc_engine.sv esc_lane.sv esc_engine_ring.sv esc_exit_buffer.sv \
  esc_sram_64x28.sv esc_sram_64x256.sv esc_clock_gate.sv esc_sync.sv \
  esc_check_enable.sv)
TOP_BLOCK_LIBS ?= $(ENGINE_BUILD)/views/esc_engine_slow.lib
TOP_KEEP_MODULES = esc_spine_south esc_station esc_topk esc_spine_north

.PHONY: engine_synth engine_global_place engine_place engine_cts engine_grt engine_route \
  engine_final engine_views engine_timing engine_place_check engine_pictures engine_drop \
  engine_equiv_placed engine_equiv_final engine_ci top_synth

# Synthesize the engine
engine_synth: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_RTL) $(ENGINE_SDC) $(CURDIR)/tools/synth.tcl
	mkdir -p $(ENGINE_SYNTH)
	rm -rf $(ENGINE_SYNTH)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_TOP=esc_engine \
	SYNTH_RTL="$(ENGINE_RTL)" \
	SYNTH_PARAMETERS="$(ENGINE_PARAMETERS)" \
	SYNTH_BLOCKS= \
	SYNTH_BLOCK_LIBS= \
	SYNTH_KEEP_MODULES= \
	SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_VT="L R SL" \
	SYNTH_EFFORT=medium \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_REPORTS=$(ENGINE_SYNTH) \
	SYNTH_STAGES=$(ENGINE_SYNTH)/stages \
	SYNTH_OUTPUT=$@ \
	$(GATESYN) $(CURDIR)/tools/synth.tcl > $(ENGINE_SYNTH)/synth.log 2>&1 \
	|| (tail -20 $(ENGINE_SYNTH)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(ENGINE_SYNTH)/synth.log

# Hand the netlist to the flow, dropping every later stage of an older one.
# A netlist and constraints of the same content keep the stages.
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) $(ENGINE_SDC)
	mkdir -p $(ENGINE_RESULTS)
	if cmp -s $(ENGINE_NETLIST) $@ && cmp -s $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc; then \
	  touch $@; \
	else \
	  rm -f $(ENGINE_RESULTS)/*.odb $(ENGINE_RESULTS)/*.sdc $(ENGINE_RESULTS)/*.def \
	    $(ENGINE_RESULTS)/*.gds $(ENGINE_RESULTS)/*.spef $(ENGINE_RESULTS)/6_final.v; \
	  cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc; \
	  cp $(ENGINE_NETLIST) $@; \
	fi

# Drop the first stage whose settings or hooks changed in content, and every
# later one
ENGINE_STAGE_INPUTS = \
  floorplan=$(ENGINE_CONFIG),$(ENGINE_SDC),$(subst $(space),$(comma),$(strip \
    $(addprefix $(ENGINE_SCRIPTS)/,floorplan.tcl pins.tcl pdn.tcl sram_vias.tcl scan.tcl) \
    $(wildcard $(CURDIR)/flow/common/*.tcl))) \
  cts=$(ENGINE_SCRIPTS)/cts.tcl

# Run the layout flow stage by stage. Each stage keeps its database, and a
# stage that exists is not run again unless the settings or hooks that it
# reads changed in content. The stock Makefile does not see the hooks, so
# the stamps above drop the stages; make engine_drop FROM=cts does it by hand.
engine_global_place: $(ENGINE_RESULTS)/1_2_yosys.v
	stage=$$(scripts/stage_stamp.sh $(ENGINE_RESULTS) $(ENGINE_STAGE_INPUTS)) \
	&& case "$$stage" in \
	  floorplan) cd $(ENGINE_RESULTS) && rm -f $(ENGINE_DROP_floorplan) ;; \
	  place) cd $(ENGINE_RESULTS) && rm -f $(ENGINE_DROP_place) ;; \
	  cts) cd $(ENGINE_RESULTS) && rm -f $(ENGINE_DROP_cts) ;; \
	  final) cd $(ENGINE_RESULTS) && rm -f $(ENGINE_DROP_final) ;; \
	esac \
	&& if [ -n "$$stage" ]; then echo "Stages from $$stage dropped: their inputs changed"; fi
	$(ENGINE_FLOW) $(ENGINE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(ENGINE_BUILD)/placed
	test $(ENGINE_BUILD)/placed/esc_engine.def -nt $(ENGINE_RESULTS)/3_3_place_gp.odb \
	|| DEF_ODB=$(ENGINE_RESULTS)/3_3_place_gp.odb DEF_FILE=$(ENGINE_BUILD)/placed/esc_engine.def \
	  $(LAYPNR) -threads $(SYNTH_THREADS) -exit $(ENGINE_SCRIPTS)/write_def.tcl > $(ENGINE_BUILD)/placed/write_def.log 2>&1 \
	|| (tail -20 $(ENGINE_BUILD)/placed/write_def.log; exit 1)

engine_place: engine_global_place
	$(ENGINE_FLOW) place

engine_cts: engine_place
	$(ENGINE_FLOW) cts

# Print the congestion and setup slack of global routing, which are judged
# before detailed routing starts. laypnr counts the gcell edges over the
# derated capacity and says whether they still have free tracks.
engine_grt: engine_cts
	$(ENGINE_FLOW) grt
	grep "GRT-9011" $(ENGINE_LOGS)/5_1_grt.log | tail -1
	grep "GRT-9010" $(ENGINE_LOGS)/5_1_grt.log | tail -1
	grep -A2 "report_worst_slack" $(ENGINE_BUILD)/reports/asap7/esc_engine/base/5_global_route.rpt | tail -1

engine_route: engine_grt
	$(ENGINE_FLOW) route
	grep "Number of violations" $(ENGINE_LOGS)/5_2_route.log | tail -1

# Fill, write the final database and stream the GDS
engine_final: engine_route
	$(ENGINE_FLOW) finish
	mkdir -p $(ENGINE_BUILD)/final
	cp $(ENGINE_RESULTS)/6_final.def $(ENGINE_BUILD)/final/esc_engine.def
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_BUILD)/final/esc_engine.gds
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_BUILD)/final/esc_engine.v

# Drop a stage and every later one
ENGINE_DROP_floorplan = 2_* 3_* 4_* 5_* 6_* route.guide
ENGINE_DROP_place = 3_* 4_* 5_* 6_* route.guide
ENGINE_DROP_cts = 4_* 5_* 6_* route.guide
ENGINE_DROP_grt = 5_* 6_* route.guide
ENGINE_DROP_route = 5_2_* 5_3_* 5_route.* 6_*
ENGINE_DROP_final = 6_*

engine_drop:
	test -n "$(ENGINE_DROP_$(FROM))" || (echo "FROM must be floorplan, place, cts, grt, route or final"; exit 1)
	cd $(ENGINE_RESULTS) && rm -f $(ENGINE_DROP_$(FROM))

# Write the LEF abstract and a timing view and SPEF for each corner, each
# corner in a session of its own
ENGINE_VIEWS = $(ENGINE_BUILD)/views

engine_views: engine_final
	mkdir -p $(ENGINE_VIEWS)
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(EXTRACT_ENGINE_LEFS)" \
	EXTRACT_DEF=$(ENGINE_BUILD)/final/esc_engine.def EXTRACT_SPEF=$(ENGINE_BUILD)/final/esc_engine.spef \
	$(EXTRACT_COMMAND) > $(ENGINE_BUILD)/final/extract.log 2>&1 \
	|| { tail -20 $(ENGINE_BUILD)/final/extract.log; exit 1; }
	grep "^Extraction" $(ENGINE_BUILD)/final/extract.log
	for corner in slow fast typical; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner VIEW_DIR=$(ENGINE_VIEWS) \
	  VIEW_ODB=$(ENGINE_RESULTS)/6_final.odb VIEW_SDC=$(ENGINE_SDC) VIEW_SPEF=$(ENGINE_BUILD)/final/esc_engine.spef \
	  $(LAYPNR) -threads $(SYNTH_THREADS) -exit $(ENGINE_SCRIPTS)/views.tcl \
	    > $(ENGINE_VIEWS)/views_$$corner.log 2>&1 \
	  || { tail -20 $(ENGINE_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(ENGINE_VIEWS)

# Time a stage at one corner: TIMING_STAGE is place, cts or route,
# TIMING_CORNER slow, fast or typical
TIMING_STAGE ?= place
TIMING_CORNER ?= slow
ENGINE_TIMING_ODB_place = 3_place.odb
ENGINE_TIMING_ODB_cts = 4_cts.odb
ENGINE_TIMING_ODB_route = 6_final.odb
ENGINE_TIMING_REPORT = $(ENGINE_BUILD)/timing/$(TIMING_STAGE)_$(TIMING_CORNER).txt

engine_timing:
	test -n "$(ENGINE_TIMING_ODB_$(TIMING_STAGE))" || (echo "TIMING_STAGE must be place, cts or route"; exit 1)
	mkdir -p $(ENGINE_BUILD)/timing
	TIMING_ODB=$(ENGINE_RESULTS)/$(ENGINE_TIMING_ODB_$(TIMING_STAGE)) \
	TIMING_STAGE=$(TIMING_STAGE) \
	TIMING_CORNER=$(TIMING_CORNER) \
	TIMING_SDC=$(ENGINE_SDC) \
	TIMING_DIR=$(ENGINE_BUILD)/timing \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRACT_LEFS="$(EXTRACT_ENGINE_LEFS)" EXTRACT_COMMAND="$(EXTRACT_COMMAND)" \
	$(LAYPNR) -threads $(SYNTH_THREADS) -exit $(ENGINE_SCRIPTS)/timing.tcl \
	  > $(ENGINE_TIMING_REPORT) 2>&1 || (tail -20 $(ENGINE_TIMING_REPORT); exit 1)
	grep -E "^(worst slack|tns)" $(ENGINE_TIMING_REPORT)

# Hold the placed engine to its floorplan and scan targets, with each grade's
# utilization window as target and tolerance in percent (specification,
# Floorplan: 46 +/- 1 for the 1.0 GHz grade, 47 +/- 1 for the 1.1 GHz one)
ENGINE_UTILIZATION_1000 = 46.0 1.0
ENGINE_UTILIZATION_1100 = 47.0 1.0

engine_place_check: engine_global_place
	CHECK_UTILIZATION_TARGET=$(word 1,$(ENGINE_UTILIZATION_$(GRADE))) \
	CHECK_UTILIZATION_TOLERANCE=$(word 2,$(ENGINE_UTILIZATION_$(GRADE))) \
	CHECK_DEF=$(ENGINE_BUILD)/placed/esc_engine.def \
	CHECK_CONFIG=$(ENGINE_CONFIG) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_init -threads $(SYNTH_THREADS) -exit $(CURDIR)/flow/checks/floorplan_check.tcl

# Draw the placed and the routed engine
engine_pictures: engine_global_place engine_final
	mkdir -p $(ENGINE_BUILD)/pictures
	for stage in placed final; do \
	  PICTURE_DEF=$(ENGINE_BUILD)/$$stage/esc_engine.def \
	  PICTURE_FILE=$(ENGINE_BUILD)/pictures/esc_engine_$$stage.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(SYNTH_THREADS) -exit $(ENGINE_SCRIPTS)/picture.tcl || exit 1; \
	done

# Prove a netlist of the engine equal to the RTL: placed is the netlist at the
# end of global placement, final the routed one. The checker refuses paths
# through a link, so it runs in the build folder's real path, with its inputs
# one folder below. Scan is compared in functional mode, with scan_en held
# low and the scan outputs taken off both sides.
ENGINE_EQUIV = $(ENGINE_BUILD)/equiv
ENGINE_EQUIV_ODB_placed = 3_3_place_gp.odb
ENGINE_EQUIV_ODB_final = 6_final.odb
ENGINE_LIBS = $(foreach flavour,LVT RVT SLVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
EQUIV_BUDGET_S ?= 3600

$(ENGINE_EQUIV)/reference/esc_engine.v: $(ENGINE_RTL)
	mkdir -p $(ENGINE_EQUIV)/reference
	$(GATESYN) ref --top esc_engine --threads $(SYNTH_THREADS) $(addprefix --lib ,$(ENGINE_LIBS)) --remove-port scan_out \
	  --findings $(ENGINE_EQUIV)/reference/findings.txt -o $@ $(ENGINE_RTL) \
	  > $(ENGINE_EQUIV)/reference/ref.log 2>&1 || (tail -20 $(ENGINE_EQUIV)/reference/ref.log; exit 1)
	grep -v -E "^(wire|memory|module|file|box) " $(ENGINE_EQUIV)/reference/findings.txt || true

engine_equiv_placed: engine_global_place
engine_equiv_final: engine_final

engine_equiv_placed engine_equiv_final: engine_equiv_%: $(ENGINE_EQUIV)/reference/esc_engine.v $(ENGINE_NETLIST)
	rm -rf $(ENGINE_EQUIV)/$*
	mkdir -p $(ENGINE_EQUIV)/$*/in
	cp $(ENGINE_EQUIV)/reference/esc_engine.v $(ENGINE_EQUIV)/$*/in/reference.v
	cp $(ENGINE_EQUIV)/reference/esc_engine.v.boxes $(ENGINE_EQUIV)/$*/in/reference.v.boxes
	cp -r $(ENGINE_SYNTH)/stages $(ENGINE_EQUIV)/$*/in/stages
	EQUIV_ODB=$(ENGINE_RESULTS)/$(ENGINE_EQUIV_ODB_$*) EQUIV_NETLIST=$(ENGINE_EQUIV)/$*/in/esc_engine.v \
	$(LAYPNR) -threads $(SYNTH_THREADS) -exit $(CURDIR)/tools/equiv_netlist.tcl > $(ENGINE_EQUIV)/$*/netlist.log 2>&1 \
	|| (tail -20 $(ENGINE_EQUIV)/$*/netlist.log; exit 1)
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/esc_engine.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'esc_engine'"; \
	  echo "verilog_design2_top: 'esc_engine'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(ENGINE_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(ENGINE_EQUIV)/$*/job.yaml
	cd "$$(realpath $(ENGINE_EQUIV)/$*)" && $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; tail -5 verdict.txt; echo "equivalence of the $* netlist: exit $$status"; exit $$status

# Check the engine as CI does: synthesis, the flow through global placement
# with its DEF for the early sign-off run, the floorplan and scan check on
# that placement, and the equivalence of its netlist with the RTL
engine_ci: engine_place_check engine_equiv_placed

# Synthesize the top
top_synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_BUDGETS) $(TOP_BLOCK_LIBS) $(CURDIR)/tools/synth.tcl
	mkdir -p $(TOP_SYNTH)
	PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_TOP=powassan_esc \
	SYNTH_BUDGETS=$(TOP_SYNTH_BUDGETS) \
	SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_PARAMETERS= \
	SYNTH_BLOCKS=esc_engine \
	SYNTH_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
	SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_VT="L R SL" \
	SYNTH_EFFORT=medium \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_REPORTS=$(TOP_SYNTH) \
	SYNTH_OUTPUT=$@ \
	$(GATESYN) $(CURDIR)/tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
	|| (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(TOP_SYNTH)/synth.log

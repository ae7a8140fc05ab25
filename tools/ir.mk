# Static IR-drop split rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= /usr/local/bin/laypnr
TCLSH ?= tclsh
IR_THREADS ?= 4

# Layouts and views, the current build's by default
IR_CORNER ?= SS
IR_VIEW_SS = slow
IR_VIEW_TT = typical
IR_VIEW_FF = fast
IR_ENGINE_DEF ?= $(CURDIR)/build/$(ENGINE_LEVEL)/final/esc_engine.def
IR_ENGINE_VIEWS ?= $(CURDIR)/build/$(ENGINE_LEVEL)/views
IR_ENGINE_LEF ?= $(IR_ENGINE_VIEWS)/esc_engine.lef
IR_ENGINE_LIB ?= $(IR_ENGINE_VIEWS)/esc_engine_$(IR_VIEW_$(IR_CORNER)).lib
IR_ENGINE_SPEF ?= $(IR_ENGINE_VIEWS)/esc_engine_$(IR_VIEW_$(IR_CORNER)).spef
IR_ENGINE_SDC ?= $(CURDIR)/flow/constraints/esc_engine.sdc
IR_TOP_DEF ?= $(CURDIR)/build/$(TOP_LEVEL)/final/powassan_esc.def
IR_TOP_SPEF ?= $(CURDIR)/build/$(TOP_LEVEL)/final/powassan_esc.spef
IR_TOP_SDC ?= $(CURDIR)/flow/constraints/powassan_esc.sdc
IR_SOURCES ?= $(CURDIR)/flow/powassan_esc/power_sources.toml
IR_PARASITICS ?= $(CURDIR)/flow/powassan_esc/parasitics.tcl

# Analysis settings: the SRAM figures of the specification, section Power,
# at full rate on each grade's clock, the feed point size in um, and an
# engine power in mW that replaces the engine run's own when given
IR_MACRO_MW_1000 = fakeram7_64x256 2.5 fakeram7_64x28 0.4
IR_MACRO_MW_1100 = fakeram7_64x256 2.75 fakeram7_64x28 0.44
IR_MACRO_MW ?= $(IR_MACRO_MW_$(GRADE))
IR_SOURCE_SIZE ?= 1.6
IR_ENGINE_MW ?=
IR_TOP_PCT ?= 2.5
IR_ENGINE_PCT ?= 0.5
IR_TOTAL_PCT ?= 3.0

# The engine's sign-off report, whose ir figures the table quotes
IR_SIGNOFF_REPORT ?= $(CURDIR)/build/signoff/$(ENGINE_LEVEL)/report.json

IR_BUILD ?= $(CURDIR)/build/ir$(GRADE_SUFFIX)
IR_SCRIPT = $(CURDIR)/flow/checks/ir_split.tcl
IR_BAD_SOURCES = $(CURDIR)/tests/cases/ir_sources_outside_die.toml

IR_RUN = PLATFORM_DIR=$(PLATFORM_DIR) \
  IR_CORNER=$(IR_CORNER) \
  IR_MACRO_MW="$(IR_MACRO_MW)" \
  IR_ENGINE_DEF=$(IR_ENGINE_DEF) \
  IR_ENGINE_SDC=$(IR_ENGINE_SDC) \
  IR_ENGINE_SPEF=$(IR_ENGINE_SPEF) \
  IR_ENGINE_LEF=$(IR_ENGINE_LEF) \
  IR_ENGINE_LIB=$(IR_ENGINE_LIB) \
  IR_ENGINE_MW=$(IR_ENGINE_MW) \
  IR_TOP_DEF=$(IR_TOP_DEF) \
  IR_TOP_SDC=$(IR_TOP_SDC) \
  IR_TOP_SPEF=$(IR_TOP_SPEF) \
  IR_PARASITICS=$(IR_PARASITICS) \
  IR_SOURCE_SIZE=$(IR_SOURCE_SIZE)

.PHONY: ir_engine ir_top ir_split ir_split_bad_input

# Solve the engine's grid from ideal M5 pins
ir_engine:
	@mkdir -p $(IR_BUILD)
	@echo "ir_engine: engine grid from $(IR_ENGINE_DEF), log $(IR_BUILD)/engine.log"
	@$(IR_RUN) IR_LEVEL=engine IR_OUT=$(IR_BUILD) \
	/usr/bin/time -f "engine: %e s, %M kB peak" -o $(IR_BUILD)/engine.time \
	$(LAYPNR) -threads $(IR_THREADS) -exit $(IR_SCRIPT) > $(IR_BUILD)/engine.log 2>&1 \
	|| { tail -20 $(IR_BUILD)/engine.log; exit 1; }
	@grep -E "^(Supply:|Power:|Sources on|Solved|VDD |VSS )" $(IR_BUILD)/engine.log
	@cat $(IR_BUILD)/engine.time

# Solve the top's grid from its feed points, with each engine's power on its
# M5 pins
ir_top: ir_engine
	@echo "ir_top: top grid from $(IR_TOP_DEF), log $(IR_BUILD)/top.log"
	@$(IR_RUN) IR_LEVEL=top IR_OUT=$(IR_BUILD) IR_SOURCES=$(IR_SOURCES) \
	IR_ENGINE_SUMMARY=$(IR_BUILD)/engine.tsv \
	/usr/bin/time -f "top: %e s, %M kB peak" -o $(IR_BUILD)/top.time \
	$(LAYPNR) -threads $(IR_THREADS) -exit $(IR_SCRIPT) > $(IR_BUILD)/top.log 2>&1 \
	|| { tail -20 $(IR_BUILD)/top.log; exit 1; }
	@grep -E "^(Engine abstract:|Supply:|Power:|Engine power:|Sources on|Solved|VDD |VSS )" $(IR_BUILD)/top.log
	@cat $(IR_BUILD)/top.time

# Add the shares and hold them to their limits
ir_split: ir_top
	@IR_OUT=$(IR_BUILD) IR_TOP_PCT=$(IR_TOP_PCT) IR_ENGINE_PCT=$(IR_ENGINE_PCT) \
	IR_TOTAL_PCT=$(IR_TOTAL_PCT) IR_SIGNOFF_REPORT=$(IR_SIGNOFF_REPORT) \
	$(TCLSH) $(CURDIR)/flow/checks/ir_table.tcl

# Feed the top from points that all lie outside the die, which must fail
ir_split_bad_input: ir_engine
	@mkdir -p $(IR_BUILD)/bad_input
	@echo "ir_split_bad_input: top with the feed points of $(IR_BAD_SOURCES)"
	@if $(IR_RUN) IR_LEVEL=top IR_OUT=$(IR_BUILD)/bad_input IR_SOURCES=$(IR_BAD_SOURCES) \
	  IR_ENGINE_SUMMARY=$(IR_BUILD)/engine.tsv \
	  $(LAYPNR) -threads $(IR_THREADS) -exit $(IR_SCRIPT) > $(IR_BUILD)/bad_input/top.log 2>&1; then \
	  echo "ir_split_bad_input: the run passed on a bad input"; exit 1; \
	fi
	@grep "^FAIL ir_split top: " $(IR_BUILD)/bad_input/top.log \
	  || { echo "ir_split_bad_input: the run failed without its own message"; tail -20 $(IR_BUILD)/bad_input/top.log; exit 1; }
	@echo "ir_split_bad_input: refused as it should be"

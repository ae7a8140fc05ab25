# Hand-off rules


FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= /usr/local/bin/laypnr
KLAYOUT ?= klayout
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_THREADS ?= 3

# Final databases of the last layout runs, by default the current build
HANDOFF_ENGINE_BUILD ?= $(CURDIR)/build/$(ENGINE_LEVEL)
HANDOFF_TOP_BUILD ?= $(CURDIR)/build/$(TOP_LEVEL)
HANDOFF_ENGINE_ODB ?= $(HANDOFF_ENGINE_BUILD)/results/asap7/esc_engine/base/6_final.odb
HANDOFF_ENGINE_GDS ?= $(HANDOFF_ENGINE_BUILD)/final/esc_engine.gds
HANDOFF_ENGINE_NETLIST ?= $(HANDOFF_ENGINE_BUILD)/final/esc_engine.v
HANDOFF_LAYOUT_VIEWS ?= $(HANDOFF_ENGINE_BUILD)/views
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP_BUILD)/eco/powassan_esc.odb
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP_BUILD)/results/asap7/powassan_esc/eco/6_final.def
HANDOFF_TOP_LYT ?= $(HANDOFF_TOP_BUILD)/objects/asap7/powassan_esc/eco/klayout.lyt
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_BUILD)/eco/powassan_esc.v
HANDOFF_ENGINE_SPEF ?= $(HANDOFF_ENGINE_BUILD)/final/esc_engine.spef
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_BUILD)/eco/powassan_esc.spef
HANDOFF_ENGINE_RUN_1000 = engine-r8
HANDOFF_TOP_RUN_1000 = top-r25
HANDOFF_ENGINE_RUN_1100 = engine-f2
HANDOFF_TOP_RUN_1100 = top-f16
HANDOFF_ENGINE_RUN ?= $(HANDOFF_ENGINE_RUN_$(GRADE))
HANDOFF_TOP_RUN ?= $(HANDOFF_TOP_RUN_$(GRADE))

HANDOFF_DIR ?= $(CURDIR)/build/handoff$(GRADE_SUFFIX)
HANDOFF_ENGINE = $(HANDOFF_DIR)/esc_engine
HANDOFF_TOP = $(HANDOFF_DIR)/powassan_esc
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS = $(CURDIR)/flow/handoff
HANDOFF_ENGINE_SDC ?= $(CURDIR)/flow/constraints/esc_engine.sdc
HANDOFF_TOP_SDC ?= $(CURDIR)/flow/constraints/powassan_esc.sdc
HANDOFF_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
HANDOFF_CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_TOLERANCE ?= 0.001
HANDOFF_PIN_TABLE = $(CURDIR)/flow/powassan_esc/pins.csv

HANDOFF_LAYPNR = $(LAYPNR) -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR)
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff handoff_engine handoff_top handoff_check handoff_pins handoff_sdc_check \
  handoff_liberty_check handoff_notes handoff_bad_input budget_slack

# Build both levels' views, read them back and write the notes
handoff:
	$(HANDOFF_MAKE) handoff_engine
	$(HANDOFF_MAKE) handoff_top
	$(HANDOFF_MAKE) handoff_check
	$(HANDOFF_MAKE) handoff_notes
	ls -l $(HANDOFF_ENGINE) $(HANDOFF_TOP)

# Build the layouts when there are none
$(CURDIR)/build/$(ENGINE_LEVEL)/results/asap7/esc_engine/base/6_final.odb:
	$(MAKE) --no-print-directory engine_views

$(CURDIR)/build/$(TOP_LEVEL)/eco/powassan_esc.odb:
	$(MAKE) --no-print-directory top_final

# Write the engine's abstract, Liberty and SPEF per corner with the flow's
# own view script, then its GDS, netlist and stand-alone constraints
handoff_engine: $(HANDOFF_ENGINE_ODB)
	rm -rf $(HANDOFF_ENGINE) $(HANDOFF_WORK)/esc_engine
	mkdir -p $(HANDOFF_ENGINE) $(HANDOFF_WORK)/esc_engine
	for corner in $(HANDOFF_CORNERS); do \
	  echo "Engine views at $$corner"; \
	  $(HANDOFF_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_ENGINE) VIEW_ODB=$(HANDOFF_ENGINE_ODB) VIEW_SDC=$(HANDOFF_ENGINE_SDC) \
	  VIEW_SPEF=$(HANDOFF_ENGINE_SPEF) \
	  $(HANDOFF_LAYPNR) $(CURDIR)/flow/esc_engine/views.tcl > $(HANDOFF_WORK)/esc_engine/views_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/esc_engine/views_$$corner.log; exit 1; }; \
	done
	cp $(HANDOFF_ENGINE_GDS) $(HANDOFF_ENGINE)/esc_engine.gds
	cp $(HANDOFF_ENGINE_NETLIST) $(HANDOFF_ENGINE)/esc_engine.v
	$(HANDOFF_MAKE) handoff_sdc HANDOFF_LEVEL=esc_engine

# Write the top's abstract, Liberty and SPEF per corner on the engine's new
# views, merge its GDS with the engine's, and write its netlist and constraints
handoff_top: $(HANDOFF_TOP_ODB)
	test -f $(HANDOFF_ENGINE)/esc_engine_slow.lib || { echo "handoff_top: run make handoff_engine first"; exit 1; }
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)/powassan_esc
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/powassan_esc
	for corner in $(HANDOFF_CORNERS); do \
	  echo "Top views at $$corner"; \
	  $(HANDOFF_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_TOP) VIEW_ODB=$(HANDOFF_TOP_ODB) VIEW_SDC=$(HANDOFF_TOP_SDC) \
	  VIEW_SPEF=$(HANDOFF_TOP_SPEF) \
	  VIEW_ENGINE_DIR=$(HANDOFF_ENGINE) \
	  $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/top_views.tcl > $(HANDOFF_WORK)/powassan_esc/views_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/powassan_esc/views_$$corner.log; exit 1; }; \
	done
	echo "Top GDS with the engine's merged in"
	$(KLAYOUT) -zz -r $(CURDIR)/flow/common/merge_gds.py -rd design=powassan_esc \
	  -rd def=$(HANDOFF_TOP_DEF) -rd tech=$(HANDOFF_TOP_LYT) \
	  -rd cells="$(HANDOFF_CELL_GDS)" -rd blocks=$(HANDOFF_ENGINE)/esc_engine.gds \
	  -rd allow_empty='fakeram.*' -rd out=$(HANDOFF_TOP)/powassan_esc.gds \
	  > $(HANDOFF_WORK)/powassan_esc/merge_gds.log 2>&1 || { tail -20 $(HANDOFF_WORK)/powassan_esc/merge_gds.log; exit 1; }
	grep "merge_gds: wrote" $(HANDOFF_WORK)/powassan_esc/merge_gds.log
	cp $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP)/powassan_esc.v
	$(HANDOFF_MAKE) handoff_sdc HANDOFF_LEVEL=powassan_esc

# Write one level's stand-alone constraints for each mode and corner, and
# keep the flow's resolved constraints for the check
HANDOFF_LEVEL ?= esc_engine
HANDOFF_LEVEL_DIR = $(HANDOFF_DIR)/$(HANDOFF_LEVEL)
HANDOFF_LEVEL_ODB = $(if $(filter esc_engine,$(HANDOFF_LEVEL)),$(HANDOFF_ENGINE_ODB),$(HANDOFF_TOP_ODB))
HANDOFF_LEVEL_SDC = $(if $(filter esc_engine,$(HANDOFF_LEVEL)),$(HANDOFF_ENGINE_SDC),$(HANDOFF_TOP_SDC))
HANDOFF_SESSION = $(HANDOFF_ENV) HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
  HANDOFF_ODB=$(HANDOFF_LEVEL_ODB) HANDOFF_SPEF=$(HANDOFF_LEVEL_DIR)/$(HANDOFF_LEVEL)_$$corner.spef \
  HANDOFF_ENGINE_LIB=$(HANDOFF_ENGINE)/esc_engine_$$corner.lib HANDOFF_FLOW_SDC=$(HANDOFF_LEVEL_SDC) \
  HANDOFF_RESOLVED=$(HANDOFF_WORK)/$(HANDOFF_LEVEL)/flow_$${mode}_$$corner.sdc

handoff_sdc:
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_WORK)/$(HANDOFF_LEVEL)/sdc_$${mode}_$$corner.log; \
	    $(HANDOFF_SESSION) HANDOFF_SDC=$(HANDOFF_LEVEL_DIR)/$(HANDOFF_LEVEL)_$${mode}_$$corner.sdc \
	    $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E "^(Mean arrival|Constraints:)" $$log; \
	  done; \
	done

# Read every view back
handoff_check: handoff_pins handoff_sdc_check handoff_liberty_check handoff_agreement

# Hold each abstract's pins to its GDS, Liberty and netlist, the engine's
# to its spine edge and the top's to its south and north edges and to the
# pin table
handoff_pins:
	mkdir -p $(HANDOFF_WORK)
	status=0; \
	for level in esc_engine powassan_esc; do \
	  edges=$$([ $$level = esc_engine ] && echo west || echo south,north); \
	  table=$$([ $$level = esc_engine ] || echo --table $(HANDOFF_PIN_TABLE)); \
	  log=$(HANDOFF_WORK)/pins_$$level.log; \
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/pins_check.py --lef $(HANDOFF_DIR)/$$level/$$level.lef \
	    --gds $(HANDOFF_DIR)/$$level/$$level.gds --lyt $(HANDOFF_LYT) --edges $$edges --tolerance $(HANDOFF_TOLERANCE) $$table \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$$level/$${level}_$(corner).lib) \
	    --netlist $(HANDOFF_DIR)/$$level/$$level.v > $$log 2>&1 || status=1; \
	  cat $$log; \
	done; \
	exit $$status

# Read each stand-alone SDC alone, compare what it sets and its worst
# slacks with the flow's own constraints on the same layout, and fail on
# negative slack
handoff_sdc_check:
	status=0; \
	for level in esc_engine powassan_esc; do \
	  $(HANDOFF_MAKE) handoff_sdc_level HANDOFF_LEVEL=$$level || status=1; \
	done; \
	exit $$status

HANDOFF_CHECK_LOGS ?= $(HANDOFF_WORK)/$(HANDOFF_LEVEL)

handoff_sdc_level:
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_CHECK_LOGS)/sdc_check_$${mode}_$$corner.log; \
	    $(HANDOFF_SESSION) HANDOFF_SDC=$(HANDOFF_LEVEL_DIR)/$(HANDOFF_LEVEL)_$${mode}_$$corner.sdc \
	    HANDOFF_READBACK_DIR=$(HANDOFF_CHECK_LOGS) \
	    $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/sdc_check.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL)" $$log || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

# Time the top on the engine's hand-off Liberty and on the views that its
# layout was built with; every worst slack must agree to 0.01 ps
HANDOFF_SLACK_CASES ?= slow:func slow:shift fast:func fast:shift
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_ENGINE)

handoff_liberty_check:
	mkdir -p $(HANDOFF_WORK)/liberty
	status=0; \
	for item in $(HANDOFF_SLACK_CASES); do \
	  corner=$${item%%:*}; mode=$${item##*:}; \
	  for views in layout handoff; do \
	    dir=$$([ $$views = layout ] && echo $(HANDOFF_LAYOUT_VIEWS) || echo $(HANDOFF_CHECK_VIEWS)); \
	    log=$(HANDOFF_WORK)/liberty/$${views}_$${corner}_$$mode.log; \
	    $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_ENGINE_LIB=$$dir/esc_engine_$$corner.lib \
	    HANDOFF_NETLIST=$(HANDOFF_TOP)/powassan_esc.v HANDOFF_SPEF=$(HANDOFF_TOP)/powassan_esc_$$corner.spef \
	    HANDOFF_FLOW_SDC=$(HANDOFF_TOP_SDC) \
	    $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/top_slack.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "^Slack" $$log | sed "s/^/$$views: /"; \
	  done; \
	  layout=$$(grep "^Slack" $(HANDOFF_WORK)/liberty/layout_$${corner}_$$mode.log); \
	  handoff=$$(grep "^Slack" $(HANDOFF_WORK)/liberty/handoff_$${corner}_$$mode.log); \
	  if [ -n "$$layout" ] && [ "$$layout" = "$$handoff" ]; then \
	    echo "PASS liberty: $$corner $$mode, the same worst setup and hold slacks"; \
	  else \
	    echo "FAIL liberty: $$corner $$mode, the worst slacks differ between the views"; status=1; \
	  fi; \
	done; \
	exit $$status

# Write each folder's notes from the sessions' logs
handoff_notes:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_ENGINE_RUN=$(HANDOFF_ENGINE_RUN) HANDOFF_TOP_RUN=$(HANDOFF_TOP_RUN) \
	HANDOFF_ENGINE_ODB=$(HANDOFF_ENGINE_ODB) HANDOFF_TOP_ODB=$(HANDOFF_TOP_ODB) \
	tclsh $(HANDOFF_SCRIPTS)/notes.tcl

# Report each engine port group's budgets and its slack in flat timing
BUDGET_CASES ?= slow:func slow:shift fast:func fast:shift
BUDGET_OUT ?= $(HANDOFF_WORK)/budgets
BUDGET_FLAT_SDC ?= $(FLAT_SDC)

budget_slack:
	mkdir -p $(BUDGET_OUT)
	status=0; \
	for item in $(BUDGET_CASES); do \
	  corner=$${item%%:*}; mode=$${item##*:}; \
	  log=$(BUDGET_OUT)/$${corner}_$$mode.log; \
	  echo "Budgets at $$corner in $$mode mode"; \
	  $(HANDOFF_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_ENGINES="$(FLAT_ENGINES)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	  FLAT_ENGINE_SPEF=$(FLAT_ENGINE_VIEWS)/esc_engine_$$corner.spef FLAT_SDC=$(BUDGET_FLAT_SDC) \
	  BUDGET_ENGINE_SDC=$(HANDOFF_WORK)/esc_engine/flow_$${mode}_$$corner.sdc BUDGET_ROWS=$(BUDGET_OUT)/$${corner}_$$mode.rows \
	  $(HANDOFF_LAYPNR) $(HANDOFF_SCRIPTS)/budget_slack.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^group /,$$p' $$log; \
	  grep -q -E "^(PASS|FAIL) budgets" $$log || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# Run each hand-off check on a bad input made for it; pass only if every
# one fails with the failure that its input was made for
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_EDIT = $(HANDOFF_PYTHON) $(CURDIR)/tests/cases/handoff_bad_views.py
HANDOFF_EXPECT = bash $(CURDIR)/flow/checks/expect_failure.sh

handoff_bad_input:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/lef_moved $(HANDOFF_BAD)/lef_edge $(HANDOFF_BAD)/top_pin_moved $(HANDOFF_BAD)/liberty
	passed=0; failed=0; \
	for target in bad_lef_moved bad_lef_edge bad_top_pin_moved bad_sdc_value bad_sdc_source bad_sdc_slack bad_liberty \
	    bad_budgets bad_agreement; do \
	  if $(HANDOFF_MAKE) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# An engine abstract with one pin 50 nm off its GDS shape
bad_lef_moved:
	cp $(HANDOFF_ENGINE)/esc_engine.* $(HANDOFF_BAD)/lef_moved/
	$(HANDOFF_EDIT) lef-move 'disp_data[5]' 0.05 $(HANDOFF_BAD)/lef_moved/esc_engine.lef
	$(HANDOFF_EXPECT) lef_moved "^FAIL pins: disp_data\[5\]: LEF" $(HANDOFF_BAD)/lef_moved.log \
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/pins_check.py --lef $(HANDOFF_BAD)/lef_moved/esc_engine.lef \
	  --gds $(HANDOFF_BAD)/lef_moved/esc_engine.gds --lyt $(HANDOFF_LYT) --edges west --tolerance $(HANDOFF_TOLERANCE)

# An engine abstract, with its GDS, that has one pin on the far edge
bad_lef_edge:
	cp $(HANDOFF_ENGINE)/esc_engine.* $(HANDOFF_BAD)/lef_edge/
	$(HANDOFF_EDIT) lef-edge idle $(HANDOFF_BAD)/lef_edge/esc_engine.lef
	$(HANDOFF_EXPECT) lef_edge "^FAIL pins: 1 pins on the east edge" $(HANDOFF_BAD)/lef_edge.log \
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/pins_check.py --lef $(HANDOFF_BAD)/lef_edge/esc_engine.lef \
	  --gds $(HANDOFF_BAD)/lef_edge/esc_engine.gds --lyt $(HANDOFF_LYT) --edges west --tolerance $(HANDOFF_TOLERANCE)

# A top abstract, with its GDS, that has one pin two M5 tracks (96 nm) from its
# place in the pin table
bad_top_pin_moved:
	cp $(HANDOFF_TOP)/powassan_esc.lef $(HANDOFF_TOP)/powassan_esc.gds $(HANDOFF_BAD)/top_pin_moved/
	$(HANDOFF_EDIT) lef-shift 'south_data[17]' 0.096 $(HANDOFF_BAD)/top_pin_moved/powassan_esc.lef
	$(HANDOFF_EXPECT) top_pin_moved "^FAIL pins: south_data\[17\]: table south M5" $(HANDOFF_BAD)/top_pin_moved.log \
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/pins_check.py --lef $(HANDOFF_BAD)/top_pin_moved/powassan_esc.lef \
	  --gds $(HANDOFF_BAD)/top_pin_moved/powassan_esc.gds --lyt $(HANDOFF_LYT) --edges south,north \
	  --tolerance $(HANDOFF_TOLERANCE) --table $(HANDOFF_PIN_TABLE)

# A stand-alone SDC with one input budget 1 ps off, one that sources the
# sign-off installation's helper, and one whose setup uncertainty on clk is
# longer than the period
BAD_SDC_EDIT_value = sdc-value
BAD_SDC_EDIT_source = sdc-source
BAD_SDC_EDIT_slack = sdc-uncertainty
BAD_SDC_ARGS_slack = 1000
BAD_SDC_FAILURE_value = max input delay on
BAD_SDC_FAILURE_source = holds .source.
BAD_SDC_FAILURE_slack = negative slack

bad_sdc_value bad_sdc_source bad_sdc_slack: bad_sdc_%:
	mkdir -p $(HANDOFF_BAD)/sdc_$*/esc_engine
	cp $(HANDOFF_ENGINE)/esc_engine_func_slow.sdc $(HANDOFF_ENGINE)/esc_engine_slow.spef $(HANDOFF_BAD)/sdc_$*/esc_engine/
	$(HANDOFF_EDIT) $(BAD_SDC_EDIT_$*) $(HANDOFF_BAD)/sdc_$*/esc_engine/esc_engine_func_slow.sdc $(BAD_SDC_ARGS_$*)
	$(HANDOFF_EXPECT) sdc_$* "^FAIL sdc: .*($(BAD_SDC_FAILURE_$*))" $(HANDOFF_BAD)/sdc_$*.log \
	  $(HANDOFF_MAKE) handoff_sdc_level HANDOFF_LEVEL=esc_engine \
	  HANDOFF_MODES=func HANDOFF_CORNERS=slow HANDOFF_DIR=$(HANDOFF_BAD)/sdc_$* HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_CHECK_LOGS=$(HANDOFF_BAD)/sdc_$*

# The fast Liberty labelled as the slow one
bad_liberty:
	$(HANDOFF_EDIT) liberty-corner $(HANDOFF_ENGINE)/esc_engine_fast.lib esc_engine_slow $(HANDOFF_BAD)/liberty/esc_engine_slow.lib
	$(HANDOFF_EXPECT) liberty "^FAIL liberty: slow func" $(HANDOFF_BAD)/liberty.log \
	  $(HANDOFF_MAKE) handoff_liberty_check HANDOFF_SLACK_CASES=slow:func \
	  HANDOFF_CHECK_VIEWS=$(HANDOFF_BAD)/liberty HANDOFF_WORK=$(HANDOFF_BAD)/liberty

# Flat timing with a setup uncertainty that no budget can meet
bad_budgets:
	$(HANDOFF_EXPECT) budgets "^FAIL budgets: .* negative slack" $(HANDOFF_BAD)/budgets.log \
	  $(HANDOFF_MAKE) budget_slack BUDGET_CASES=slow:func \
	  BUDGET_FLAT_SDC=$(CURDIR)/tests/cases/handoff_tight_clock.sdc BUDGET_OUT=$(HANDOFF_BAD)/budgets

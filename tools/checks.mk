# Layout check rules

# Name this file, which the bad-input runs call on its own
CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
CHECK_THREADS ?= 2
CHECK_CORNERS ?= slow typical fast
CHECKS_BUILD ?= $(CURDIR)/build/checks$(GRADE_SUFFIX)
CHECKS = $(CURDIR)/flow/checks
KLAYOUT ?= klayout

# Layouts to check, the current build unless given
CHECK_ENGINE_DEF ?= $(CURDIR)/build/$(ENGINE_LEVEL)/final/esc_engine.def
CHECK_ENGINE_PLACED_DEF ?= $(CURDIR)/build/$(ENGINE_LEVEL)/placed/esc_engine.def
CHECK_ENGINE_VIEWS ?= $(CURDIR)/build/$(ENGINE_LEVEL)/views
CHECK_TOP_DEF ?= $(CURDIR)/build/$(TOP_LEVEL)/final/powassan_esc.def
CHECK_TOP_SPEF ?= $(CURDIR)/build/$(TOP_LEVEL)/final/powassan_esc.spef
CHECK_TOP_PLACED_DEF ?= $(CURDIR)/build/$(TOP_LEVEL)/placed/powassan_esc.def

# Views that each level reads besides the kit's cells
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Ports left out of the port registers: scan_en is held by case analysis in
# the functional mode, and the top's resets are asynchronous, bounded
# without clock latency
ENGINE_UNTIMED_PORTS = scan_en
TOP_UNTIMED_PORTS = scan_en rst_n ring_rst_n

.PHONY: layout_checks slvt_check clock_report ring_hops bus_check checks_bad_input \
  bad_utilization bad_channels bad_engine_layers bad_top_layers bad_slvt bad_clock bad_ring bad_buses bad_merge

layout_checks: slvt_check clock_report ring_hops bus_check

# Count the SLVT share of logic cells at each level
slvt_check:
	mkdir -p $(CHECKS_BUILD)/slvt
	status=0; \
	for level in engine top; do \
	  if [ $$level = engine ]; then def=$(CHECK_ENGINE_DEF); lefs="$(SRAM_LEFS)"; \
	  else def=$(CHECK_TOP_DEF); lefs=$(CHECK_ENGINE_VIEWS)/esc_engine.lef; fi; \
	  log=$(CHECKS_BUILD)/slvt/$$level.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$$def CHECK_LEFS="$$lefs" \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CHECKS)/slvt_check.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(Counting|Standard|Physical|Logic|Macros|PASS|FAIL)" $$log || tail -5 $$log; \
	done; \
	exit $$status

# Report clock arrival at the port registers of both levels, one corner a
# session
clock_report:
	mkdir -p $(CHECKS_BUILD)/clock
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_BUILD)/clock/engine_$$corner.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=$$corner \
	  CHECK_DEF=$(CHECK_ENGINE_DEF) CHECK_SPEF=$(CHECK_ENGINE_VIEWS)/esc_engine_$$corner.spef \
	  CHECK_SDC=$(CURDIR)/flow/constraints/esc_engine.sdc \
	  CHECK_LEFS="$(SRAM_LEFS)" CHECK_LIBS="$(SRAM_LIBS)" CHECK_SKIP_PORTS="$(ENGINE_UNTIMED_PORTS)" \
	  PUBLISHED_LATENCY=$(CHECK_ENGINE_VIEWS)/esc_engine_$$corner.latency \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CHECKS)/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(Clock |  |Published|PASS|FAIL)" $$log || tail -5 $$log; \
	  log=$(CHECKS_BUILD)/clock/top_$$corner.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=$$corner \
	  CHECK_DEF=$(CHECK_TOP_DEF) CHECK_SPEF=$(CHECK_TOP_SPEF) \
	  CHECK_SDC=$(CURDIR)/flow/constraints/powassan_esc.sdc \
	  CHECK_LEFS=$(CHECK_ENGINE_VIEWS)/esc_engine.lef CHECK_LIBS=$(CHECK_ENGINE_VIEWS)/esc_engine_$$corner.lib \
	  CHECK_SKIP_PORTS="$(TOP_UNTIMED_PORTS)" PUBLISHED_LATENCY=$(CHECK_ENGINE_VIEWS)/esc_engine_$$corner.latency \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CHECKS)/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(Clock |  |Engine|Ring|PASS|FAIL)" $$log || tail -5 $$log; \
	done; \
	grep -h "^Summary:" $(CHECKS_BUILD)/clock/*.log > $(CHECKS_BUILD)/clock/summary.txt; \
	exit $$status

# Count the buffers on each ring hop of the routed top
ring_hops:
	mkdir -p $(CHECKS_BUILD)/ring
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_TOP_DEF) CHECK_ENGINE_LEF=$(CHECK_ENGINE_VIEWS)/esc_engine.lef \
	$(OPENROAD) -no_splash -no_init -exit $(CHECKS)/ring_hops.tcl > $(CHECKS_BUILD)/ring/hops.log 2>&1 \
	|| { tail -5 $(CHECKS_BUILD)/ring/hops.log; exit 1; }
	grep -E "^(Ring|FAIL)" $(CHECKS_BUILD)/ring/hops.log

# Hold the routed buses of both levels to the bus plan
bus_check:
	mkdir -p $(CHECKS_BUILD)/buses
	status=0; \
	for level in engine top; do \
	  if [ $$level = engine ]; then def=$(CHECK_ENGINE_DEF); lefs="$(SRAM_LEFS)"; \
	  else def=$(CHECK_TOP_DEF); lefs=$(CHECK_ENGINE_VIEWS)/esc_engine.lef; fi; \
	  log=$(CHECKS_BUILD)/buses/$$level.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$$def CHECK_LEFS="$$lefs" CHECK_PLAN=$(CURDIR)/doc/bus_plan.rst \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CHECKS)/bus_check.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(Checking|Plan|PASS|FAIL|[0-9]+ passed)" $$log || tail -5 $$log; \
	done; \
	exit $$status

# Run each check on a bad input made for it; pass only if every one fails
BAD_INPUTS = bad_utilization bad_channels bad_engine_layers bad_top_layers bad_slvt bad_clock bad_ring bad_buses bad_merge
BAD = $(CHECKS_BUILD)/bad
EXPECT_FAILURE = bash $(CHECKS)/expect_failure.sh

checks_bad_input:
	rm -rf $(BAD)
	mkdir -p $(BAD)
	passed=0; failed=0; \
	for target in $(BAD_INPUTS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) LAYPNR=$(LAYPNR) OPENROAD=$(OPENROAD) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Give the placed engine's flops a larger size, so that utilization rises
# past its tolerance
bad_utilization:
	mkdir -p $(BAD)
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/ SDFHx1_ASAP7_75t_R / SDFHx4_ASAP7_75t_R /' \
	  $(CHECK_ENGINE_PLACED_DEF) > $(BAD)/utilization.def
	$(EXPECT_FAILURE) utilization "^FAIL utilization" $(BAD)/utilization.log \
	  env CHECK_DEF=$(BAD)/utilization.def CHECK_CONFIG=$(CURDIR)/flow/esc_engine/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit $(CHECKS)/floorplan_check.tcl

# Move pair 3 up by 5 um, so that the channel below it exceeds the limit
bad_channels:
	mkdir -p $(BAD)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && ($$2 == "u_p3w" || $$2 == "u_p3e") { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 2) += 5000; break } } \
	  { print }' $(CHECK_TOP_PLACED_DEF) > $(BAD)/channels.def
	$(EXPECT_FAILURE) channels "^FAIL channels" $(BAD)/channels.log \
	  env CHECK_DEF=$(BAD)/channels.def CHECK_CONFIG=$(CURDIR)/flow/powassan_esc/config.mk \
	  CHECK_SOURCES=$(CURDIR)/flow/powassan_esc/power_sources.toml ENGINE_VIEWS=$(CHECK_ENGINE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit $(CHECKS)/top_floorplan_check.tcl

# Give each level's floorplan check settings that route a layer too high
bad_engine_layers:
	mkdir -p $(BAD)
	$(EXPECT_FAILURE) engine_layers "^FAIL layers" $(BAD)/engine_layers.log \
	  env CHECK_DEF=$(CHECK_ENGINE_PLACED_DEF) CHECK_CONFIG=$(CURDIR)/tests/cases/engine_layers_m7.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit $(CHECKS)/floorplan_check.tcl

bad_top_layers:
	mkdir -p $(BAD)
	$(EXPECT_FAILURE) top_layers "^FAIL layers" $(BAD)/top_layers.log \
	  env CHECK_DEF=$(CHECK_TOP_PLACED_DEF) CHECK_CONFIG=$(CURDIR)/tests/cases/top_layers_m8.mk \
	  CHECK_SOURCES=$(CURDIR)/flow/powassan_esc/power_sources.toml ENGINE_VIEWS=$(CHECK_ENGINE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit $(CHECKS)/top_floorplan_check.tcl

# Turn the routed engine's RVT buffers and inverters into SLVT ones
bad_slvt:
	mkdir -p $(BAD)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/ ((BUF|INV)[^ ]*)_ASAP7_75t_R / \1_ASAP7_75t_SL /' \
	  $(CHECK_ENGINE_DEF) > $(BAD)/slvt.def
	$(EXPECT_FAILURE) slvt "^FAIL slvt" $(BAD)/slvt.log \
	  env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(BAD)/slvt.def CHECK_LEFS="$(SRAM_LEFS)" \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CHECKS)/slvt_check.tcl

# Turn every odd clock leaf buffer of the routed engine into a hold buffer,
# which delays half of the registers
bad_clock:
	mkdir -p $(BAD)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- clkbuf_leaf_[0-9]*[13579]_[^ ]*) BUF[^ ]*_ASAP7_75t_(R|L|SL) /\1 HB4xp67_ASAP7_75t_R /' \
	  $(CHECK_ENGINE_DEF) > $(BAD)/clock.def
	$(EXPECT_FAILURE) clock "^FAIL clk port registers" $(BAD)/clock.log \
	  env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=slow \
	  CHECK_DEF=$(BAD)/clock.def CHECK_SPEF=$(CHECK_ENGINE_VIEWS)/esc_engine_slow.spef \
	  CHECK_SDC=$(CURDIR)/flow/constraints/esc_engine.sdc \
	  CHECK_LEFS="$(SRAM_LEFS)" CHECK_LIBS="$(SRAM_LIBS)" CHECK_SKIP_PORTS="$(ENGINE_UNTIMED_PORTS)" \
	  PUBLISHED_LATENCY=$(CHECK_ENGINE_VIEWS)/esc_engine_slow.latency \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CHECKS)/clock_report.tcl

# Publish the engine's ring registers 60 ps later than they are, which
# puts every engine outside the ring targets at the top
bad_ring:
	mkdir -p $(BAD)
	awk '$$1 == "ring_clk" { $$3 += 60 } $$1 == "span" { $$4 += 60; $$5 += 60 } { print }' \
	  $(CHECK_ENGINE_VIEWS)/esc_engine_slow.latency > $(BAD)/ring.latency
	$(EXPECT_FAILURE) ring "^FAIL engine ring registers" $(BAD)/ring.log \
	  env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=slow \
	  CHECK_DEF=$(CHECK_TOP_DEF) CHECK_SPEF=$(CHECK_TOP_SPEF) \
	  CHECK_SDC=$(CURDIR)/flow/constraints/powassan_esc.sdc \
	  CHECK_LEFS=$(CHECK_ENGINE_VIEWS)/esc_engine.lef CHECK_LIBS=$(CHECK_ENGINE_VIEWS)/esc_engine_slow.lib \
	  CHECK_SKIP_PORTS="$(TOP_UNTIMED_PORTS)" PUBLISHED_LATENCY=$(BAD)/ring.latency \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CHECKS)/clock_report.tcl

# Move the routed top's plain M6 signal wires to M8, which the plan keeps
# for power, so that the ring leaves its planned layers. Wires that end in
# a via stay, because the DEF reader checks a via against its wire's layer.
bad_buses:
	mkdir -p $(BAD)
	sed -E '/^NETS/,/^END NETS/ s/NEW M6 (\( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \))\s*$$/NEW M8 \1/' \
	  $(CHECK_TOP_DEF) > $(BAD)/buses.def
	$(EXPECT_FAILURE) buses "^FAIL ring layers" $(BAD)/buses.log \
	  env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(BAD)/buses.def CHECK_LEFS=$(CHECK_ENGINE_VIEWS)/esc_engine.lef \
	  CHECK_PLAN=$(CURDIR)/doc/bus_plan.rst \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CHECKS)/bus_check.tcl

# Merge the routed top with a block GDS that draws a kit cell otherwise than
# the kit's GDS, which the merge must refuse
CHECK_TOP_ECO_DEF ?= $(CURDIR)/build/$(TOP_LEVEL)/results/asap7/powassan_esc/eco/6_final.def
CHECK_TOP_LYT ?= $(CURDIR)/build/$(TOP_LEVEL)/objects/asap7/powassan_esc/eco/klayout.lyt
bad_merge:
	mkdir -p $(BAD)
	$(KLAYOUT) -zz -r $(CURDIR)/tests/cases/merge_gds_bad_block.py -rd out=$(BAD)/merge_block.gds > $(BAD)/merge_block.log 2>&1
	$(EXPECT_FAILURE) merge "merge_gds: .* draws INVx1_ASAP7_75t_R otherwise" $(BAD)/merge.log \
	  $(KLAYOUT) -zz -r $(CURDIR)/flow/common/merge_gds.py -rd design=powassan_esc \
	  -rd def=$(CHECK_TOP_ECO_DEF) -rd tech=$(CHECK_TOP_LYT) \
	  -rd cells="$(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)" \
	  -rd blocks=$(BAD)/merge_block.gds -rd allow_empty='fakeram.*' -rd out=$(BAD)/merge.gds

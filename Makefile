# Powassan-ESC

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_JOBS ?=
SIGNOFF_RUN = $(SIGNOFF) run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# Speed grade. GRADE=1000 builds and signs off the 1.0 GHz levels, esc_engine
# and powassan_esc; GRADE=1100 the 1.1 GHz levels, esc_engine_1100 and
# powassan_esc_1100. Both share the RTL, the constraints and the layout
# scripts; the constraints take the core clock's period in ps from
# CORE_PERIOD, and each grade builds in folders of its own under build/.
GRADE ?= 1000
ifeq ($(GRADE),1000)
GRADE_SUFFIX :=
CORE_PERIOD := 1000
GRADE_PERIOD_NS := 1
else ifeq ($(GRADE),1100)
GRADE_SUFFIX := _1100
CORE_PERIOD := 909
GRADE_PERIOD_NS := 0.909
else
$(error GRADE must be 1000 or 1100)
endif
export CORE_PERIOD
ENGINE_LEVEL := esc_engine$(GRADE_SUFFIX)
TOP_LEVEL := powassan_esc$(GRADE_SUFFIX)

include tools/flow.mk
-include tools/flow_top.mk
-include tools/bench.mk
-include tools/netsim.mk
-include tools/checks.mk
-include tools/flat.mk
-include tools/ir.mk
-include tools/handoff.mk
-include tools/agreement.mk

.PHONY: ci own_checks release signoff_function signoff_engine_function signoff_top_function \
  signoff_top_bench signoff_engine_early signoff_top_early signoff_engine signoff_top signoff \
  signoff_grade signoff_grade_1000 signoff_grade_1100 locked_ci locked_signoff

# Let one of make ci, signoff and release run on the machine at a time, from
# any clone. Each runs its locked_ rule under the lock file, and a make
# nested inside it sees that its own run holds the lock and goes straight on.
SIGNOFF_LOCK ?= /tmp/powassan-esc.lock

ci signoff release: %:
	@scripts/machine.py lock $(SIGNOFF_LOCK) -- $(MAKE) --no-print-directory locked_$*

# Run every check that a landing needs, each step logged under build/ci.
# Steps run side by side unless one reads another's results.
CI_STEPS ?= signoff_engine_function signoff_top_function engine_ci \
  signoff_engine_early top_synth signoff_top_early \
  signoff_engine_function_1100 signoff_top_bench_1100 engine_ci_1100 \
  signoff_engine_early_1100 top_synth_1100 signoff_top_early_1100 \
  bench-drained bench-drained-mutant bench-phase
locked_ci:
	rm -rf build/ci
	-$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(addprefix ci_,$(CI_STEPS))
	scripts/ci_summary.sh build/ci $(CI_STEPS)

# Wait for the placed engine and the top's netlist of each grade
ci_signoff_engine_early ci_top_synth: ci_engine_ci
ci_signoff_top_early: ci_top_synth
ci_signoff_engine_early_1100 ci_top_synth_1100: ci_engine_ci_1100
ci_signoff_top_early_1100: ci_top_synth_1100

# Run the drained status test, its mutant and the clock phase test one after
# the other, on 4 threads
ci_bench-drained-mutant: ci_bench-drained
ci_bench-phase: ci_bench-drained-mutant

# Share 15 cores. The mutants are the longest step and keep 8; each engine
# flow takes 4 and the other sign-off runs 3 each. Fewer than 3 jobs would
# queue the early runs' timing sessions, which take minutes each.
ci_signoff_top_function: CI_THREADS = SIGNOFF_JOBS=8
ci_signoff_engine_function ci_signoff_engine_early ci_signoff_top_early: CI_THREADS = SIGNOFF_JOBS=3
ci_signoff_engine_function_1100 ci_signoff_top_bench_1100: CI_THREADS = SIGNOFF_JOBS=2
ci_signoff_engine_early_1100 ci_signoff_top_early_1100: CI_THREADS = SIGNOFF_JOBS=3
ci_engine_ci ci_top_synth ci_engine_ci_1100 ci_top_synth_1100: CI_THREADS = FLOW_THREADS=4 SYNTH_THREADS=4

ci_%:
	@scripts/run_step.sh build/ci $* $(CI_THREADS)

# Run a target for the 1.1 GHz grade: make engine_ci_1100 is make engine_ci
# GRADE=1100
GRADE_TARGETS = engine_synth engine_global_place engine_place engine_cts engine_grt engine_route \
  engine_final engine_views engine_timing engine_place_check engine_pictures engine_equiv_placed \
  engine_equiv_final engine_ci top_synth top_global_place top_place top_cts top_grt top_route \
  top_final top_eco top_timing top_place_check top_pictures top_ci \
  signoff_engine_function signoff_top_function signoff_top_bench signoff_engine_early \
  signoff_top_early signoff_engine signoff_top own_checks \
  netsim flat_timing_all layout_checks ir_split handoff handoff_check bench-verilator

$(addsuffix _1100,$(GRADE_TARGETS)): %_1100:
	$(MAKE) --no-print-directory $* GRADE=1100

# Check the lock, the design description and the testbench of each level,
# and the testbench's coverage and mutants over the whole RTL at the top
signoff_function: signoff_engine_function signoff_top_function

signoff_engine_function:
	$(SIGNOFF_RUN) signoff/$(ENGINE_LEVEL).toml --only lock,design,bench

signoff_top_function:
	$(SIGNOFF_RUN) signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants

# The 1.1 GHz levels share the RTL with the 1.0 GHz ones, whose runs take
# its coverage and mutants
signoff_top_bench:
	$(SIGNOFF_RUN) signoff/$(TOP_LEVEL).toml --only lock,design,bench

# Check the constraints and taps before routing
signoff_engine_early:
	$(SIGNOFF_RUN) signoff/$(ENGINE_LEVEL).toml --early build/$(ENGINE_LEVEL)/placed/esc_engine.def

signoff_top_early:
	$(SIGNOFF_RUN) signoff/$(TOP_LEVEL).toml --early $(TOP_NETLIST)

# Run a heavy step once the machine has room for its recorded peak, and
# record the new one in runs/peak_memory.csv
HEAVY = scripts/machine.py run

# Sign off each level in full, the engine first: the top's sign-off reads
# the engine's report. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_STEP = $(if $(filter --release,$(SIGNOFF_FLAGS)),release,signoff)

signoff_engine:
	$(HEAVY) $(SIGNOFF_STEP) $(ENGINE_LEVEL) -- $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/$(ENGINE_LEVEL).toml

signoff_top:
	$(HEAVY) $(SIGNOFF_STEP) $(TOP_LEVEL) -- $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/$(TOP_LEVEL).toml

# Run the project's own checks on the final layouts of both levels
OWN_CHECKS ?= netsim flat_timing_all layout_checks ir_split top_place_check handoff handoff_check

own_checks:
	scripts/run_checks.sh build/own_checks$(GRADE_SUFFIX) $(OWN_CHECKS)

# Build and sign off both grades side by side, each as signoff_grade does,
# with its log in build/signoff_GRADE.log. The heavy steps of the two grades
# overlap only where their recorded peaks fit in memory, so the two tops'
# sign-off runs normally take turns. Each grade runs its steps one at a
# time: the stock flow's rules race when make runs them in parallel (a
# floorplan stage's constraints were wanted before written).
locked_signoff:
	$(MAKE) --no-print-directory -k -j 2 signoff_grade_1000 signoff_grade_1100

# Show the verdicts and the memory notices as they come
signoff_grade_1000 signoff_grade_1100: signoff_grade_%:
	@mkdir -p build
	@echo "signoff: grade $*, log build/signoff_$*.log"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 signoff_grade GRADE=$* 2>&1 | tee build/signoff_$*.log \
	  | { grep --line-buffered "^SIGNOFF \|^memory: " || true; }; status=$${PIPESTATUS[0]}; \
	echo "signoff: grade $* exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Build one grade's levels to GDS, sign off both levels, and run the own
# checks, whose hand-off check compares the project's timing with both
# sign-off runs. Every step runs; the target fails if any of them did.
signoff_grade:
	status=0; \
	$(HEAVY) engine_views $(ENGINE_LEVEL) -- $(MAKE) --no-print-directory engine_views || exit 1; \
	$(MAKE) --no-print-directory signoff_engine || status=1; \
	$(HEAVY) top_eco $(TOP_LEVEL) -- $(MAKE) --no-print-directory top_eco || exit 1; \
	$(MAKE) --no-print-directory signoff_top || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status

# Run the release bars on the build that make signoff left, each level into
# a folder of its own under build/release, since every run empties its
# folder first. The engines go first and side by side where memory allows,
# then the tops one after the other. Every level runs; the target fails if
# any of them did.
RELEASE_OUT ?= build/release
RELEASE_ENGINES = esc_engine esc_engine_1100
RELEASE_TOPS = powassan_esc powassan_esc_1100

locked_release:
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 $(addprefix release_,$(RELEASE_ENGINES)) || status=1; \
	for level in $(RELEASE_TOPS); do $(MAKE) --no-print-directory release_$$level || status=1; done; \
	exit $$status

release_esc_engine: RELEASE_RULE = signoff_engine GRADE=1000
release_esc_engine_1100: RELEASE_RULE = signoff_engine GRADE=1100
release_powassan_esc: RELEASE_RULE = signoff_top GRADE=1000
release_powassan_esc_1100: RELEASE_RULE = signoff_top GRADE=1100

.PHONY: locked_release $(addprefix release_,$(RELEASE_ENGINES) $(RELEASE_TOPS))

$(addprefix release_,$(RELEASE_ENGINES) $(RELEASE_TOPS)): release_%:
	@mkdir -p $(RELEASE_OUT); \
	echo "release: $*, log $(RELEASE_OUT)/$*.log"; \
	$(MAKE) --no-print-directory $(RELEASE_RULE) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) --release --out $(RELEASE_OUT)/$*" \
	  2>&1 | tee $(RELEASE_OUT)/$*.log | { grep --line-buffered "^SIGNOFF \|^memory: " || true; }; \
	status=$${PIPESTATUS[0]}; \
	echo "release: $* exit $$status"; \
	exit $$status

# Write the top's pin table from a routed top DEF. Run it by hand only: the
# table fixes the pins of every later build of the top.
PIN_TABLE_DEF ?=
PIN_TABLE_SOURCE ?=

pin_table:
	test -n "$(PIN_TABLE_DEF)" -a -n "$(PIN_TABLE_SOURCE)" || { echo "pin_table: give PIN_TABLE_DEF and PIN_TABLE_SOURCE"; exit 1; }
	python3 flow/powassan_esc/pin_table.py --def $(PIN_TABLE_DEF) --source "$(PIN_TABLE_SOURCE)" --out flow/powassan_esc/pins.csv

# Powassan-ESC

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_JOBS ?=
SIGNOFF_RUN = $(SIGNOFF) run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

include tools/flow.mk
-include tools/flow_top.mk
-include tools/bench.mk
-include tools/netsim.mk
-include tools/checks.mk
-include tools/flat.mk
-include tools/ir.mk
-include tools/handoff.mk

.PHONY: ci own_checks release signoff_function signoff_engine_function signoff_top_function \
  signoff_engine_early signoff_top_early signoff_engine signoff_top signoff

# Run every check that a landing needs, each step logged under build/ci.
# Steps run side by side unless one reads another's results.
CI_STEPS ?= signoff_engine_function signoff_top_function engine_ci \
  signoff_engine_early top_synth signoff_top_early
ci:
	rm -rf build/ci
	-$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(addprefix ci_,$(CI_STEPS))
	scripts/ci_summary.sh build/ci $(CI_STEPS)

# Wait for the placed engine and the top's netlist
ci_signoff_engine_early ci_top_synth: ci_engine_ci
ci_signoff_top_early: ci_top_synth

# Share 15 cores. The mutants are the longest step and keep 8; the engine's
# flow takes 4 and the other sign-off runs 3 each. Fewer than 3 jobs would
# queue the early runs' timing sessions, which take minutes each.
ci_signoff_top_function: CI_THREADS = SIGNOFF_JOBS=8
ci_signoff_engine_function ci_signoff_engine_early ci_signoff_top_early: CI_THREADS = SIGNOFF_JOBS=3
ci_engine_ci ci_top_synth: CI_THREADS = FLOW_THREADS=4 SYNTH_THREADS=4

ci_%:
	@scripts/run_step.sh build/ci $* $(CI_THREADS)

# Check the lock, the design description and the testbench of each level,
# and the testbench's coverage and mutants over the whole RTL at the top
signoff_function: signoff_engine_function signoff_top_function

signoff_engine_function:
	$(SIGNOFF_RUN) signoff/esc_engine.toml --only lock,design,bench

signoff_top_function:
	$(SIGNOFF_RUN) signoff/powassan_esc.toml --only lock,design,bench,coverage,mutants

# Check the constraints and taps before routing
signoff_engine_early:
	$(SIGNOFF_RUN) signoff/esc_engine.toml --early build/esc_engine/placed/esc_engine.def

signoff_top_early:
	$(SIGNOFF_RUN) signoff/powassan_esc.toml --early $(TOP_NETLIST)

# Sign off each level in full, the engine first: the top's sign-off reads
# the engine's report. SIGNOFF_FLAGS=--release applies the release bars.
signoff_engine:
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/esc_engine.toml

signoff_top:
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/powassan_esc.toml

# Run the project's own checks on the final layouts of both levels
OWN_CHECKS ?= netsim flat_timing_all layout_checks ir_split top_place_check handoff handoff_check

own_checks:
	scripts/run_checks.sh build/own_checks $(OWN_CHECKS)

# Build both levels to GDS, sign off the engine, run the own checks and
# sign off the top. Every step runs; the target fails if any of them did.
signoff:
	status=0; \
	$(MAKE) --no-print-directory engine_views || exit 1; \
	$(MAKE) --no-print-directory signoff_engine || status=1; \
	$(MAKE) --no-print-directory top_eco || exit 1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	$(MAKE) --no-print-directory signoff_top || status=1; \
	exit $$status

# Build and sign off both levels under the release bars
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# Write the top's pin table from a routed top DEF. Run it by hand only: the
# table fixes the pins of every later build of the top.
PIN_TABLE_DEF ?=
PIN_TABLE_SOURCE ?=

pin_table:
	test -n "$(PIN_TABLE_DEF)" -a -n "$(PIN_TABLE_SOURCE)" || { echo "pin_table: give PIN_TABLE_DEF and PIN_TABLE_SOURCE"; exit 1; }
	python3 flow/powassan_esc/pin_table.py --def $(PIN_TABLE_DEF) --source "$(PIN_TABLE_SOURCE)" --out flow/powassan_esc/pins.csv

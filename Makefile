# Powassan-ESC

SHELL := /bin/bash
SIGNOFF ?= signoff

include tools/flow.mk
-include tools/flow_top.mk
-include tools/bench.mk
-include tools/netsim.mk
-include tools/checks.mk
-include tools/flat.mk
-include tools/ir.mk
-include tools/handoff.mk

.PHONY: ci signoff_function signoff_engine_function signoff_top_function \
  signoff_engine_early signoff_top_early signoff_engine signoff_top signoff

# Run every check that a landing needs, each step logged under build/ci
CI_STEPS ?= signoff_engine_function signoff_top_function engine_ci \
  signoff_engine_early top_synth signoff_top_early
ci:
	scripts/run_steps.sh build/ci $(CI_STEPS)

# Check the lock, the design description and the testbench of each level,
# and the testbench's coverage and mutants over the whole RTL at the top
signoff_function: signoff_engine_function signoff_top_function

signoff_engine_function:
	$(SIGNOFF) run signoff/esc_engine.toml --only lock,design,bench

signoff_top_function:
	$(SIGNOFF) run signoff/powassan_esc.toml --only lock,design,bench,coverage,mutants

# Check the constraints and taps before routing
signoff_engine_early:
	$(SIGNOFF) run signoff/esc_engine.toml --early build/esc_engine/placed/esc_engine.def

signoff_top_early:
	$(SIGNOFF) run signoff/powassan_esc.toml --early $(TOP_NETLIST)

# Sign off each level in full, the engine first
signoff_engine:
	$(SIGNOFF) run signoff/esc_engine.toml

signoff_top:
	$(SIGNOFF) run signoff/powassan_esc.toml

signoff: signoff_engine signoff_top

# Top-level testbench runs

FLOW_HOME ?= /opt/orfs/flow
VERILATOR ?= verilator
POPPY ?= poppy
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= $(GRADE_PERIOD_NS)

BENCH_BUILD = $(CURDIR)/build/bench$(GRADE_SUFFIX)
BENCH_TOP = powassan_esc_tb
BENCH_RTL = $(sort $(wildcard $(CURDIR)/rtl/*.sv)) $(sort $(wildcard $(CURDIR)/rtl/macros/*.sv))
BENCH_FILES = $(addprefix $(CURDIR)/, model/esc_model.sv tb/esc_bench_if.sv tb/esc_bench_pkg.sv tb/powassan_esc_tb.sv)
# One word a run, its plusargs joined by %
BENCH_RUNS ?= +test=workload,random,tags,exits +test=resets,handoff,queues +test=ports,load,spacing +test=random,exits,latency%+seed=2 +test=access,minimum,crossings%+seed=3%+verilator+rand+reset+2%+verilator+seed+3
BENCH_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CELLS = $(BENCH_BUILD)/kit_cells.v

.PHONY: bench-verilator bench-four-state bench-random-start

# Take the clock-gate cell and its latch primitive from the kit at run time.
# The cell's function reads copies of its pins that only its timing checks
# drive, and simulators that skip the checks leave the gate shut, so the
# copies are replaced by the pins themselves.
$(BENCH_CELLS): $(BENCH_KIT)
	mkdir -p $(BENCH_BUILD)
	awk '/^primitive altos_latch \(/ { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' $< > $@
	awk '/^module ICGx1_ASAP7_75t_R / { keep = 1 } keep && /specify/ { skip = 1 } \
	  keep && !skip && !/wire delayed_/ { print } keep && /endspecify/ { skip = 0 } keep && /^endmodule/ { exit }' $< \
	  | sed 's/delayed_//g' >> $@

$(BENCH_BUILD)/verilator/bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_CELLS)
	@echo "bench-verilator: building $(BENCH_TOP)"
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/verilator -o bench \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/verilator.log; exit 1; }

$(BENCH_BUILD)/poppy/files.f: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_CELLS)
	mkdir -p $(BENCH_BUILD)/poppy
	printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $@

# Run every run from the project root and stop on any run without BENCH PASS at its end
bench-verilator: $(BENCH_BUILD)/verilator/bench
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr '%' ' '); \
	  log=$(BENCH_BUILD)/verilator/$$(echo $$run | tr -d '+' | tr '=,%' '___').log; \
	  echo "bench-verilator: $$args"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(grep 'BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	    failed=1; echo "  FAIL after $$seconds s, $$log"; grep -m 3 'MISMATCH\|Error' $$log | sed 's/^/  /'; \
	  else \
	    echo "  PASS in $$seconds s"; grep '^FIGURE' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "bench-verilator: $$total s for all runs"; \
	exit $$failed

bench-four-state: $(BENCH_BUILD)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr '%' ' '); \
	  log=$(BENCH_BUILD)/poppy/$$(echo $$run | tr -d '+' | tr '=,%' '___').log; \
	  echo "bench-four-state: $$args"; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(BENCH_BUILD)/poppy/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(grep 'BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	    failed=1; echo "  FAIL after $$seconds s, $$log"; grep -m 3 'MISMATCH' $$log | sed 's/^/  /'; \
	  else \
	    echo "  PASS in $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

# Station queue occupancy, measured by a harness that wraps the testbench and
# reads the queue counters inside the design
QUEUE_BUILD = $(BENCH_BUILD)/queue_depth
QUEUE_FILES = $(BENCH_FILES) $(CURDIR)/tb/esc_queue_depth_tb.sv

.PHONY: bench-queue-depth

$(QUEUE_BUILD)/bench: $(BENCH_RTL) $(QUEUE_FILES) $(CURDIR)/tb/cells/ICGx1_ASAP7_75t_R.v
	@echo "bench-queue-depth: building esc_queue_depth_tb"
	mkdir -p $(QUEUE_BUILD)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module esc_queue_depth_tb --Mdir $(QUEUE_BUILD) -o bench \
	  $(BENCH_RTL) $(CURDIR)/tb/cells/ICGx1_ASAP7_75t_R.v $(QUEUE_FILES) > $(QUEUE_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(QUEUE_BUILD)/verilator.log; exit 1; }

# Run every run and print each station's deepest queue and cycles at each depth
bench-queue-depth: $(QUEUE_BUILD)/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr '%' ' '); \
	  log=$(QUEUE_BUILD)/$$(echo $$run | tr -d '+' | tr '=,%' '___').log; \
	  echo "bench-queue-depth: $$args"; \
	  $(QUEUE_BUILD)/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep 'BENCH' $$log | tail -1)" != "BENCH PASS" ]; then failed=1; echo "  FAIL, $$log"; fi; \
	  grep '^QUEUE station.*\(deepest\|waited\)' $$log | sed 's/^/  /'; \
	done; \
	exit $$failed

# Run the random-start run in the simulator with every register of the design drawn at random,
# once for each seed, and stop on any run without BENCH PASS at its end
BENCH_RANDOM_RUN ?= +test=access,minimum,crossings +seed=3
BENCH_RANDOM_SEEDS ?= 1 2 3

bench-random-start: $(BENCH_BUILD)/poppy/files.f
	@failed=0; \
	for draw in $(BENCH_RANDOM_SEEDS); do \
	  log=$(BENCH_BUILD)/poppy/random_start_$$draw.log; \
	  echo "bench-random-start: $(BENCH_RANDOM_RUN), registers drawn with seed $$draw"; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(BENCH_BUILD)/poppy/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --two-state=random:$$draw --two-state-module powassan_esc \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    $(BENCH_RANDOM_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(grep 'BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	    failed=1; echo "  FAIL after $$seconds s, $$log"; grep -m 3 'MISMATCH\|rror' $$log | sed 's/^/  /'; \
	  else \
	    echo "  PASS in $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

# Drained status test, a directed testbench on the top-level bench's classes. It runs at both
# grades' periods whatever GRADE says, and builds in a folder of its own.
DRAINED_BUILD = $(CURDIR)/build/directed
DRAINED_TOP = esc_drained_tb
DRAINED_PERIODS ?= 1.0 0.909
DRAINED_CELLS = $(CURDIR)/tb/cells/ICGx1_ASAP7_75t_R.v
DRAINED_FILES = $(addprefix $(CURDIR)/, model/esc_model.sv tb/esc_bench_if.sv tb/esc_bench_pkg.sv \
  tb/directed/esc_drained_pkg.sv tb/directed/esc_drained_tb.sv)
DRAINED_VERILATOR = $(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(DRAINED_TOP)
# Keep running past the first $error, which stops a Verilator run, so that every round reports
DRAINED_ARGS = +verilator+error+limit+100000

# Terms of the drained register that a mutant holds at 1, chosen by DRAINED_MUTANT
DRAINED_MUTANT ?= count0
DRAINED_TERM_count0 = (count[0] == 7'd0)
DRAINED_TERM_count1 = (count[1] == 7'd0)
DRAINED_TERM_increment = ~increment_valid
DRAINED_TERM = $(DRAINED_TERM_$(DRAINED_MUTANT))
DRAINED_PATTERN = $(subst ],\],$(subst [,\[,$(DRAINED_TERM)))
DRAINED_MUTANT_RTL = $(DRAINED_BUILD)/mutant/rtl

.PHONY: bench-drained bench-drained-mutant

$(DRAINED_BUILD)/verilator/bench: $(BENCH_RTL) $(DRAINED_FILES) $(DRAINED_CELLS)
	@echo "bench-drained: building $(DRAINED_TOP)"
	mkdir -p $(DRAINED_BUILD)
	$(DRAINED_VERILATOR) --Mdir $(DRAINED_BUILD)/verilator -o bench \
	  $(BENCH_RTL) $(DRAINED_CELLS) $(DRAINED_FILES) > $(DRAINED_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(DRAINED_BUILD)/verilator.log; exit 1; }

# Run at each period and stop unless every run ends in BENCH PASS
bench-drained: $(DRAINED_BUILD)/verilator/bench
	@failed=0; \
	for period in $(DRAINED_PERIODS); do \
	  log=$(DRAINED_BUILD)/drained_$$period.log; \
	  echo "bench-drained: +period_ns=$$period"; \
	  start=$$(date +%s.%N); \
	  $(DRAINED_BUILD)/verilator/bench $(DRAINED_ARGS) +period_ns=$$period > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(grep 'BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	    failed=1; echo "  FAIL after $$seconds s, $$log"; grep -m 3 'MISMATCH\|Error' $$log | sed 's/^/  /'; \
	  else \
	    echo "  PASS in $$seconds s"; grep '^FIGURE closest\|^Done' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$failed

# Copy the RTL, hold one term of drained at 1, and pass only if every run ends in BENCH FAIL.
# The term must appear exactly once in the drained assignment, or the rule stops.
bench-drained-mutant: $(DRAINED_FILES) $(DRAINED_CELLS)
	@test -n "$(DRAINED_TERM)" || { echo "bench-drained-mutant: no mutant named $(DRAINED_MUTANT)"; exit 1; }
	rm -rf $(DRAINED_BUILD)/mutant
	mkdir -p $(DRAINED_BUILD)/mutant
	cp -r $(CURDIR)/rtl $(DRAINED_MUTANT_RTL)
	@file=$(DRAINED_MUTANT_RTL)/esc_topk.sv; \
	lines=$$(grep -c 'drained <= load_count' $$file); \
	found=$$(grep 'drained <= load_count' $$file | grep -o "$(DRAINED_PATTERN)" | wc -l); \
	if [ "$$lines" != 1 ] || [ "$$found" != 1 ]; then \
	  echo "bench-drained-mutant: \"$(DRAINED_TERM)\" found $$found times in $$lines drained assignments, not once in one"; \
	  exit 1; \
	fi; \
	sed -i "/drained <= load_count/s/$(DRAINED_PATTERN)/1'b1/" $$file; \
	left=$$(grep 'drained <= load_count' $$file | grep -o "$(DRAINED_PATTERN)" | wc -l); \
	if [ "$$left" != 0 ] || cmp -s $$file $(CURDIR)/rtl/esc_topk.sv; then \
	  echo "bench-drained-mutant: the substitution failed"; exit 1; \
	fi; \
	echo "bench-drained-mutant: $(DRAINED_MUTANT), \"$(DRAINED_TERM)\" held at 1"; \
	diff $(CURDIR)/rtl/esc_topk.sv $$file | sed 's/^/  /'
	@echo "bench-drained-mutant: building $(DRAINED_TOP)"
	$(DRAINED_VERILATOR) --Mdir $(DRAINED_BUILD)/mutant/verilator -o bench \
	  $$(ls $(DRAINED_MUTANT_RTL)/*.sv | sort) $$(ls $(DRAINED_MUTANT_RTL)/macros/*.sv | sort) \
	  $(DRAINED_CELLS) $(DRAINED_FILES) > $(DRAINED_BUILD)/mutant/verilator.log 2>&1 \
	  || { tail -30 $(DRAINED_BUILD)/mutant/verilator.log; exit 1; }
	@survived=0; \
	for period in $(DRAINED_PERIODS); do \
	  log=$(DRAINED_BUILD)/mutant_$(DRAINED_MUTANT)_$$period.log; \
	  echo "bench-drained-mutant: +period_ns=$$period"; \
	  start=$$(date +%s.%N); \
	  $(DRAINED_BUILD)/mutant/verilator/bench $(DRAINED_ARGS) +period_ns=$$period > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep 'BENCH' $$log | tail -1)" = "BENCH FAIL" ]; then \
	    echo "  killed after $$seconds s, $$log"; \
	    grep -m 1 'port check' $$log | sed 's/^/  first port check: /'; \
	    grep -m 1 'topk check' $$log | sed 's/^/  first topk check: /'; \
	    grep 'MISMATCH' $$log | grep -v 'port check\|topk check' | head -1 | sed 's/^/  first other: /'; \
	    grep '^Port check failures' $$log | sed 's/^/  /'; \
	  else \
	    survived=1; echo "  SURVIVED after $$seconds s, $$log"; grep 'BENCH' $$log | tail -1 | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$survived

# Clock phase test, a directed testbench that sets the ratio of ring_clk to clk and the phase of
# ring_clk against clk from plusargs and times every handshake crossing. Each ratio runs at
# PHASE_COUNT phases of a clk cycle, PHASE_JOBS runs at a time, each on one thread. It builds in a
# folder of its own. The ratios are the ends of the stated range and the grades' own; at 3.0 the
# run at phase 0 fails, which the specification's clock section lists.
PHASE_BUILD = $(CURDIR)/build/directed_phase
PHASE_TOP = esc_phase_tb
PHASE_RATIOS ?= 3.1 5 5.5 7.5
PHASE_COUNT ?= 8
PHASE_JOBS ?= 4
PHASE_ARGS ?=
PHASE_CELLS = $(CURDIR)/tb/cells/ICGx1_ASAP7_75t_R.v
PHASE_FILES = $(addprefix $(CURDIR)/, model/esc_model.sv tb/esc_bench_if.sv tb/esc_bench_pkg.sv \
  tb/directed/esc_phase_pkg.sv tb/directed/esc_phase_tb.sv)
# Keep running past the first $error, so that every failing hand-off reports
PHASE_RUN_ARGS = +verilator+error+limit+100000

.PHONY: bench-phase

$(PHASE_BUILD)/verilator/bench: $(BENCH_RTL) $(PHASE_FILES) $(PHASE_CELLS)
	@echo "bench-phase: building $(PHASE_TOP)"
	mkdir -p $(PHASE_BUILD)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(PHASE_TOP) --Mdir $(PHASE_BUILD)/verilator -o bench \
	  $(BENCH_RTL) $(PHASE_CELLS) $(PHASE_FILES) > $(PHASE_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(PHASE_BUILD)/verilator.log; exit 1; }

# Run every ratio at every phase, then print one line a run in order and stop unless every run ends
# in BENCH PASS with a zero exit status
bench-phase: $(PHASE_BUILD)/verilator/bench
	@start=$$(date +%s); \
	echo "bench-phase: ratios $(PHASE_RATIOS), $(PHASE_COUNT) phases each, $(PHASE_JOBS) at a time"; \
	for ratio in $(PHASE_RATIOS); do \
	  for phase in $$(seq 0 $$(( $(PHASE_COUNT) - 1 ))); do \
	    rm -f $(PHASE_BUILD)/phase_$${ratio}_$$phase.log $(PHASE_BUILD)/phase_$${ratio}_$$phase.rc; \
	    echo "$$ratio $$phase"; \
	  done; \
	done | xargs -P $(PHASE_JOBS) -n 2 sh -c '$(PHASE_BUILD)/verilator/bench $(PHASE_RUN_ARGS) +ratio=$$0 \
	  +phases=$(PHASE_COUNT) +phase=$$1 $(PHASE_ARGS) > $(PHASE_BUILD)/phase_$$0_$$1.log 2>&1; \
	  echo $$? > $(PHASE_BUILD)/phase_$$0_$$1.rc'; \
	failed=0; \
	for ratio in $(PHASE_RATIOS); do \
	  for phase in $$(seq 0 $$(( $(PHASE_COUNT) - 1 ))); do \
	    log=$(PHASE_BUILD)/phase_$${ratio}_$$phase.log; \
	    rc=$$(cat $(PHASE_BUILD)/phase_$${ratio}_$$phase.rc 2>/dev/null || echo none); \
	    line=$$(grep '^PHASE ' $$log | tail -1); \
	    if grep -q 'BENCH FAIL' $$log || [ "$$(grep 'BENCH' $$log | tail -1)" != "BENCH PASS" ] || [ "$$rc" != 0 ]; then \
	      failed=1; echo "  FAIL (exit $$rc) $${line:-ratio $$ratio phase $$phase: no result}"; \
	      grep '^FAILURES' $$log | sed 's/^/    /'; grep -m 2 'MISMATCH' $$log | cut -c 1-240 | sed 's/^/    /'; \
	      grep -m 1 '%Fatal\|%Error: [^e]' $$log | sed 's/^/    /'; echo "    log $$log"; \
	    else \
	      echo "  $$line"; \
	    fi; \
	  done; \
	done; \
	echo "bench-phase: $$(( $$(date +%s) - start )) s for all runs"; \
	exit $$failed

# Netlist simulations

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
PYTHON ?= python3
NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1
# Core clock period of the benches that run clk, the grade's by default
NETSIM_PERIOD_NS ?= $(GRADE_PERIOD_NS)

NETSIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))
NETSIM_ENGINE_NETLIST ?= $(CURDIR)/build/$(ENGINE_LEVEL)/final/esc_engine.v
NETSIM_TOP_NETLIST ?= $(CURDIR)/build/$(TOP_LEVEL)/final/powassan_esc.v
NETSIM_CASE ?= final
NETSIM_SCAN_EDIT ?=

NETSIM_BUILD = $(CURDIR)/build/netsim$(GRADE_SUFFIX)
NETSIM_DIR = $(NETSIM_BUILD)/$(NETSIM_CASE)
NETSIM_KIT = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
NETSIM_CELLS = $(NETSIM_BUILD)/cells/asap7_cells.v
NETSIM_SRAMS = $(CURDIR)/rtl/macros/fakeram7_64x28.sv $(CURDIR)/rtl/macros/fakeram7_64x256.sv
NETSIM_ENGINE_FILES = $(NETSIM_CELLS) $(NETSIM_SRAMS) $(abspath $(NETSIM_ENGINE_NETLIST))
NETSIM_TOP_FILES = $(NETSIM_ENGINE_FILES) $(abspath $(NETSIM_TOP_NETLIST))
NETSIM_BENCH_FILES = $(addprefix $(CURDIR)/, model/esc_model.sv tb/esc_bench_if.sv tb/esc_bench_pkg.sv)
NETSIM_SIM = $(POPPY) sim -nospecify --seed $(NETSIM_SEED) --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)

.PHONY: netsim scan_sim_engine scan_sim_top reset_sim_top latency_sim_top bench_sim_top netsim_bad_input \
  handoff_bench_sim_top crossings_bench_sim_top reset_bench_sim

netsim: scan_sim_engine scan_sim_top reset_sim_top latency_sim_top handoff_bench_sim_top crossings_bench_sim_top

# Take the kit's cell models once for each threshold flavour. The kit ships the RVT models only,
# and the LVT and SLVT cells have the same functions under other names.
$(NETSIM_CELLS): $(NETSIM_KIT)
	mkdir -p $(dir $@)
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; \
	done > $@

# Stop where a netlist has not been built
netsim_need = @test -f $(1) || { echo "$@: no netlist $(1)"; exit 1; }

# Run the simulator in folder $(1) on its files.f with top $(2) and options $(3), showing its
# progress, and pass only when it exits 0 with the line $(4) in its log
define netsim_run
	@echo "$@: simulating $(2) in $(1)"
	@start=$$(date +%s); \
	cd $(1) && $(NETSIM_SIM) -f files.f --top $(2) $(3) 2>&1 | tee run.log | sed -u '/warning/d'; \
	status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '^$(4)' run.log; then \
	  echo "$@: PASS in $$seconds s"; \
	else \
	  echo "$@: FAIL in $$seconds s (exit $$status), $(1)/run.log"; exit 1; \
	fi
endef

# Shift through both chains of the engine
scan_sim_engine: $(NETSIM_CELLS)
	$(call netsim_need,$(NETSIM_ENGINE_NETLIST))
	mkdir -p $(NETSIM_DIR)/$@
	$(PYTHON) tb/netlist/scan_chains.py --top esc_engine --chains 2 \
	  --svh $(NETSIM_DIR)/$@/scan_chains.svh --report $(NETSIM_DIR)/$@/chains.txt $(NETSIM_ENGINE_NETLIST)
	$(if $(NETSIM_SCAN_EDIT),$(NETSIM_SCAN_EDIT) $(NETSIM_DIR)/$@/scan_chains.svh)
	printf '%s\n' $(NETSIM_ENGINE_FILES) $(CURDIR)/tb/netlist/esc_scan_tb.sv > $(NETSIM_DIR)/$@/files.f
	$(call netsim_run,$(NETSIM_DIR)/$@,esc_scan_tb,+incdir+$(NETSIM_DIR)/$@,SCAN PASS)

# Shift through all 18 chains of the top, with the engine's netlist in every engine
scan_sim_top: $(NETSIM_CELLS)
	$(call netsim_need,$(NETSIM_ENGINE_NETLIST))
	$(call netsim_need,$(NETSIM_TOP_NETLIST))
	mkdir -p $(NETSIM_DIR)/$@
	$(PYTHON) tb/netlist/scan_chains.py --top powassan_esc --chains 18 \
	  --svh $(NETSIM_DIR)/$@/scan_chains.svh --report $(NETSIM_DIR)/$@/chains.txt $(NETSIM_TOP_NETLIST) $(NETSIM_ENGINE_NETLIST)
	$(if $(NETSIM_SCAN_EDIT),$(NETSIM_SCAN_EDIT) $(NETSIM_DIR)/$@/scan_chains.svh)
	printf '%s\n' $(NETSIM_TOP_FILES) $(CURDIR)/tb/netlist/esc_scan_tb.sv > $(NETSIM_DIR)/$@/files.f
	$(call netsim_run,$(NETSIM_DIR)/$@,esc_scan_tb,+incdir+$(NETSIM_DIR)/$@ +define+SCAN_TOP,SCAN PASS)

# Power up the top from X and reset it
reset_sim_top: $(NETSIM_CELLS)
	$(call netsim_need,$(NETSIM_ENGINE_NETLIST))
	$(call netsim_need,$(NETSIM_TOP_NETLIST))
	mkdir -p $(NETSIM_DIR)/$@
	printf '%s\n' $(NETSIM_TOP_FILES) $(CURDIR)/tb/netlist/esc_reset_tb.sv > $(NETSIM_DIR)/$@/files.f
	$(call netsim_run,$(NETSIM_DIR)/$@,esc_reset_tb,+period_ns=$(NETSIM_PERIOD_NS),RESET PASS)

# Measure the three fixed latencies on the top
latency_sim_top: $(NETSIM_CELLS)
	$(call netsim_need,$(NETSIM_ENGINE_NETLIST))
	$(call netsim_need,$(NETSIM_TOP_NETLIST))
	mkdir -p $(NETSIM_DIR)/$@
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/netlist/latency_probes.py --top $(NETSIM_TOP_NETLIST) --engine $(NETSIM_ENGINE_NETLIST) \
	  --svh $(NETSIM_DIR)/$@/latency_probes.svh --report $(NETSIM_DIR)/$@/registers.txt
	printf '%s\n' $(NETSIM_TOP_FILES) $(NETSIM_BENCH_FILES) $(CURDIR)/tb/netlist/esc_latency_tb.sv > $(NETSIM_DIR)/$@/files.f
	$(call netsim_run,$(NETSIM_DIR)/$@,esc_latency_tb,+incdir+$(NETSIM_DIR)/$@ +seed=$(NETSIM_SEED) +period_ns=$(NETSIM_PERIOD_NS),LATENCY PASS)

# Run the RTL testbench's latency run on the top's netlist
NETSIM_BENCH_RUN = +test=random,exits,latency +seed=2 +period_ns=$(NETSIM_PERIOD_NS)

bench_sim_top: $(NETSIM_CELLS)
	$(call netsim_need,$(NETSIM_ENGINE_NETLIST))
	$(call netsim_need,$(NETSIM_TOP_NETLIST))
	mkdir -p $(NETSIM_DIR)/$@
	printf '%s\n' $(NETSIM_TOP_FILES) $(NETSIM_BENCH_FILES) $(CURDIR)/tb/powassan_esc_tb.sv > $(NETSIM_DIR)/$@/files.f
	$(call netsim_run,$(NETSIM_DIR)/$@,powassan_esc_tb,$(NETSIM_BENCH_RUN),BENCH PASS)

# Run the RTL testbench's reset runs on the top's netlist, from X
NETSIM_HANDOFF_RUN = +test=resets,handoff +period_ns=$(NETSIM_PERIOD_NS)
NETSIM_CROSSINGS_RUN = +test=access,minimum,crossings +seed=3 +period_ns=$(NETSIM_PERIOD_NS)

handoff_bench_sim_top crossings_bench_sim_top: $(NETSIM_CELLS)
	$(call netsim_need,$(NETSIM_ENGINE_NETLIST))
	$(call netsim_need,$(NETSIM_TOP_NETLIST))
	mkdir -p $(NETSIM_DIR)/$@
	printf '%s\n' $(NETSIM_TOP_FILES) $(NETSIM_BENCH_FILES) $(CURDIR)/tb/powassan_esc_tb.sv > $(NETSIM_DIR)/$@/files.f
	$(call netsim_run,$(NETSIM_DIR)/$@,powassan_esc_tb,$(if $(filter handoff%,$@),$(NETSIM_HANDOFF_RUN),$(NETSIM_CROSSINGS_RUN)),BENCH PASS)

reset_bench_sim: handoff_bench_sim_top crossings_bench_sim_top

# Run each check on a broken input, expecting it to fail with the given message
NETSIM_BAD = $(NETSIM_BUILD)/bad
NETSIM_BREAK = $(PYTHON) tests/cases/netsim_break_netlist.py

define netsim_expect_failure
	@echo "netsim_bad_input: $(1)"
	@if $(MAKE) --no-print-directory -f $(NETSIM_MAKEFILE) $(2) NETSIM_CASE=bad_$(1) $(3) > $(NETSIM_BAD)/$(1).log 2>&1; then \
	  echo "  $(1): the check passed on a broken input"; echo FAILED >> $(NETSIM_BAD)/summary; \
	elif grep -qE '$(4)' $(NETSIM_BUILD)/bad_$(1)/$(2)/run.log; then \
	  echo "  $(1): failed as expected:"; grep -m 2 -E '$(4)' $(NETSIM_BUILD)/bad_$(1)/$(2)/run.log | sed 's/^/    /'; \
	else \
	  echo "  $(1): failed, but without '$(4)', $(NETSIM_BAD)/$(1).log"; echo FAILED >> $(NETSIM_BAD)/summary; \
	fi
endef

netsim_bad_input: $(NETSIM_CELLS)
	$(call netsim_need,$(NETSIM_ENGINE_NETLIST))
	$(call netsim_need,$(NETSIM_TOP_NETLIST))
	mkdir -p $(NETSIM_BAD)
	rm -f $(NETSIM_BAD)/summary
	$(NETSIM_BREAK) scan-enable-low '^tree_pointer\[2\]\$$' $(NETSIM_ENGINE_NETLIST) $(NETSIM_BAD)/engine_scan_enable_low.v
	$(NETSIM_BREAK) hold-register '^u_north/north_valid\$$' $(NETSIM_TOP_NETLIST) $(NETSIM_BAD)/top_north_valid_held.v
	$(NETSIM_BREAK) delay-register '^u_station1/(threshold_out|disp_)' $(NETSIM_TOP_NETLIST) $(NETSIM_BAD)/top_station1_delayed.v
	$(NETSIM_BREAK) hold-register '^u_south/bound_acknowledge\$$' $(NETSIM_TOP_NETLIST) $(NETSIM_BAD)/top_bound_acknowledge_held.v
	$(call netsim_expect_failure,scan_enable_low,scan_sim_engine,NETSIM_ENGINE_NETLIST=$(NETSIM_BAD)/engine_scan_enable_low.v,chain 0: scan_out is . in cycle)
	$(call netsim_expect_failure,chain_polarity,scan_sim_engine,NETSIM_SCAN_EDIT="$(PYTHON) $(CURDIR)/tests/cases/netsim_edit_chains.py polarity 1",chain 1: shifting zeros gives)
	$(call netsim_expect_failure,chain_length,scan_sim_engine,NETSIM_SCAN_EDIT="$(PYTHON) $(CURDIR)/tests/cases/netsim_edit_chains.py length 1 1",chain 1: the marker came out after 315 cycles. but the netlist counts 316)
	$(call netsim_expect_failure,north_valid_held,reset_sim_top,NETSIM_TOP_NETLIST=$(NETSIM_BAD)/top_north_valid_held.v,north_valid is x)
	$(call netsim_expect_failure,threshold_late,latency_sim_top,NETSIM_TOP_NETLIST=$(NETSIM_BAD)/top_station1_delayed.v,reached pair 0.s test after 7 cycles)
	$(call netsim_expect_failure,bound_acknowledge_held,crossings_bench_sim_top,NETSIM_TOP_NETLIST=$(NETSIM_BAD)/top_bound_acknowledge_held.v,MISMATCH at)
	@grep -q 'exit test 0 to pair 1 is 5 cycles' $(NETSIM_BUILD)/bad_threshold_late/latency_sim_top/run.log \
	  && echo "  threshold_late: the hand-off into pair 1 also came out at 5 cycles" \
	  || { echo "  threshold_late: no hand-off of 5 cycles into pair 1"; echo FAILED >> $(NETSIM_BAD)/summary; }
	@grep -q 'south port to the list is 309 cycles' $(NETSIM_BUILD)/bad_threshold_late/latency_sim_top/run.log \
	  && echo "  threshold_late: the path through four blocks also came out at 309 cycles" \
	  || { echo "  threshold_late: no path of 309 cycles through four blocks"; echo FAILED >> $(NETSIM_BAD)/summary; }
	@if [ -f $(NETSIM_BAD)/summary ]; then echo "netsim_bad_input: FAIL, $$(wc -l < $(NETSIM_BAD)/summary) checks did not fail as expected"; exit 1; fi
	@echo "netsim_bad_input: PASS, every check failed on its broken input"

# Flat timing rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= /usr/local/bin/laypnr
FLAT_THREADS ?= 4

# Inputs, by default the current routed build
FLAT_CORNER ?= slow
FLAT_MODE ?= func
FLAT_MODEL ?= netlist
FLAT_TOP_NETLIST ?= $(CURDIR)/build/$(TOP_LEVEL)/final/powassan_esc.v
FLAT_TOP_SPEF ?= $(CURDIR)/build/$(TOP_LEVEL)/final/powassan_esc.spef
FLAT_ENGINE_NETLIST ?= $(CURDIR)/build/$(ENGINE_LEVEL)/final/esc_engine.v
FLAT_ENGINE_VIEWS ?= $(CURDIR)/build/$(ENGINE_LEVEL)/views
FLAT_ENGINE_SPEF ?= $(FLAT_ENGINE_VIEWS)/esc_engine_$(FLAT_CORNER).spef
FLAT_ENGINE_LIB ?= $(FLAT_ENGINE_VIEWS)/esc_engine_$(FLAT_CORNER).lib
FLAT_SDC ?= $(CURDIR)/flow/constraints/powassan_esc.sdc
FLAT_ENGINES ?= u_p0w u_p0e u_p1w u_p1e u_p2w u_p2e u_p3w u_p3e
FLAT_UNANNOTATED_LIMIT ?= 5
FLAT_OUT ?= $(CURDIR)/build/flat$(GRADE_SUFFIX)

# Cases of flat_timing_all, as corner:mode, and the engine models timed in each
FLAT_CASES ?= slow:func slow:shift fast:func fast:shift typical:func
FLAT_MODELS ?= netlist lib

FLAT_NAME = $(FLAT_CORNER)_$(FLAT_MODE)$(if $(filter lib,$(FLAT_MODEL)),_lib)

.PHONY: flat_timing flat_timing_all flat_summary flat_judge flat_timing_bad_input

# Time one corner and mode, with the engines as routed netlists or as views
flat_timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/$(FLAT_NAME).rows
	PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_CORNER=$(FLAT_CORNER) \
	FLAT_MODE=$(FLAT_MODE) \
	FLAT_MODEL=$(FLAT_MODEL) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	FLAT_ENGINE_LIB=$(FLAT_ENGINE_LIB) \
	FLAT_SDC=$(FLAT_SDC) \
	FLAT_ENGINES="$(FLAT_ENGINES)" \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_ROWS=$(FLAT_OUT)/$(FLAT_NAME).rows \
	$(LAYPNR) -threads $(FLAT_THREADS) -exit $(CURDIR)/flow/powassan_esc/flat_timing.tcl \
	  > $(FLAT_OUT)/$(FLAT_NAME).txt 2>&1 || (tail -20 $(FLAT_OUT)/$(FLAT_NAME).txt; exit 1)
	grep -E "^(Annotation|Loaded drivers|Port budgets|Timer.s totals|(Setup|Hold), |Flat timing)" $(FLAT_OUT)/$(FLAT_NAME).txt

# Time every case, one after another, then summarize
flat_timing_all:
	for case in $(FLAT_CASES); do \
	  for model in $(FLAT_MODELS); do \
	    echo "Flat timing: $$case, engines as $$model"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat_timing FLAT_CORNER=$${case%%:*} FLAT_MODE=$${case##*:} FLAT_MODEL=$$model || exit 1; \
	  done; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat_summary
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat_judge

# Fail on any negative worst slack among the rows, flat or with the views
FLAT_JUDGE_ROWS ?= $(foreach case,$(FLAT_CASES),$(FLAT_OUT)/$(subst :,_,$(case)).rows $(FLAT_OUT)/$(subst :,_,$(case))_lib.rows)

flat_judge:
	awk -F'\t' 'NF < 9 || $$6 !~ /^-?[0-9.]+$$/ { bad = bad " unparsed:" FILENAME ":" FNR; next } \
	  { rows++ } $$6 < 0 { bad = bad sprintf(" %s %s %s %s %s %s ps at %s;", $$1, $$2, $$3, $$4, $$5, $$6, $$9) } \
	  END { if (rows == 0) bad = bad " no rows"; \
	    if (bad != "") { print "FAIL flat timing:" bad; exit 1 } \
	    print "PASS flat timing: no negative worst slack in " rows " rows" }' $(FLAT_JUDGE_ROWS)

# Set the flat figures beside those with the engines' views
flat_summary:
	for case in $(FLAT_CASES); do \
	  for model in $(FLAT_MODELS); do \
	    name=$${case%%:*}_$${case##*:}$$([ $$model = lib ] && echo _lib); \
	    test -s $(FLAT_OUT)/$$name.rows || { echo "No figures for $$name"; exit 1; }; \
	  done; \
	done
	{ \
	  printf "%-8s %-6s %-6s %-9s | %8s %9s %5s | %8s %9s %5s | %s\n" \
	    corner mode check scope "flat WNS" "flat TNS" viol "lib WNS" "lib TNS" viol "worst endpoint, flat | lib"; \
	  for case in $(FLAT_CASES); do \
	    name=$${case%%:*}_$${case##*:}; \
	    awk -F'\t' 'FNR == NR { lib[$$4 $$5] = $$6 "\t" $$7 "\t" $$8 "\t" $$9; next } \
	      { split(($$4 $$5 in lib) ? lib[$$4 $$5] : "-\t-\t-\t-", other, "\t"); \
	        printf "%-8s %-6s %-6s %-9s | %8s %9s %5s | %8s %9s %5s | %s | %s\n", \
	          $$2, $$3, $$4, $$5, $$6, $$7, $$8, other[1], other[2], other[3], $$9, other[4] }' \
	      $(FLAT_OUT)/$${name}_lib.rows $(FLAT_OUT)/$$name.rows; \
	  done; \
	} > $(FLAT_OUT)/summary.txt
	cat $(FLAT_OUT)/summary.txt

# Show that a bad input stops the run: a missing engine SPEF, an engine
# instance that the top does not hold, the top's SPEF read as the engine's,
# and an engine SPEF cut after its first thousand nets
FLAT_BAD = $(FLAT_OUT)/bad_input

flat_timing_bad_input:
	mkdir -p $(FLAT_BAD)
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(FLAT_ENGINE_SPEF) > $(FLAT_BAD)/cut.spef
	for case in missing_spef:FLAT_ENGINE_SPEF=$(FLAT_BAD)/missing.spef \
	  wrong_instance:FLAT_ENGINES="u_p0w u_p0e u_p1w u_p1e u_p2w u_p2e u_p3w u_p9x" \
	  wrong_spef:FLAT_ENGINE_SPEF=$(FLAT_TOP_SPEF) \
	  cut_spef:FLAT_ENGINE_SPEF=$(FLAT_BAD)/cut.spef; do \
	  name=$${case%%:*}; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat_timing FLAT_OUT=$(FLAT_BAD)/$$name "$${case#*:}" > $(FLAT_BAD)/$$name.log 2>&1; then \
	    echo "Bad input $$name: the run passed"; exit 1; \
	  fi; \
	  grep -h "^Flat timing failed" $(FLAT_BAD)/$$name/*.txt || { echo "Bad input $$name: the run stopped without a reason"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat_timing FLAT_OUT=$(FLAT_BAD)/negative \
	  FLAT_SDC=$(CURDIR)/tests/cases/handoff_tight_clock.sdc > $(FLAT_BAD)/negative.log 2>&1 \
	  || { echo "Bad input negative: the timing run stopped"; exit 1; }
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat_judge \
	  FLAT_JUDGE_ROWS=$(FLAT_BAD)/negative/$(FLAT_CORNER)_$(FLAT_MODE).rows; then \
	  echo "Bad input negative: the judge passed 900 ps of setup uncertainty"; exit 1; \
	fi
	echo "Every bad input stopped the run, and the judge failed negative slack"

# Sign-off agreement rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= /usr/local/bin/laypnr
AGREEMENT_PYTHON ?= python3
AGREEMENT_THREADS ?= 3

# Largest difference in ps between the project's figures and the sign-off's.
# On the same SPEF the two timers agree to 1 ps, but the port delays'
# reference register, the one nearest the mean clock arrival, may differ
# between them. At the engine's SS corner the registers within 0.05 ps of
# the mean differ by up to 4.2 ps in early or late arrival.
AGREEMENT_TOLERANCE ?= 5

# Final netlists and SPEFs, the engine's timing views and the sign-off runs,
# by default those of the current build
AGREEMENT_ENGINE_BUILD ?= $(CURDIR)/build/$(ENGINE_LEVEL)
AGREEMENT_TOP_BUILD ?= $(CURDIR)/build/$(TOP_LEVEL)
AGREEMENT_ENGINE_NETLIST ?= $(AGREEMENT_ENGINE_BUILD)/final/esc_engine.v
AGREEMENT_ENGINE_SPEF ?= $(AGREEMENT_ENGINE_BUILD)/final/esc_engine.spef
AGREEMENT_TOP_NETLIST ?= $(AGREEMENT_TOP_BUILD)/final/powassan_esc.v
AGREEMENT_TOP_SPEF ?= $(AGREEMENT_TOP_BUILD)/final/powassan_esc.spef
AGREEMENT_VIEWS ?= $(AGREEMENT_ENGINE_BUILD)/views
AGREEMENT_ENGINE_SIGNOFF ?= $(CURDIR)/build/signoff/$(ENGINE_LEVEL)
AGREEMENT_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/$(TOP_LEVEL)
AGREEMENT_OUT ?= $(CURDIR)/build/agreement$(GRADE_SUFFIX)

# Time the inputs of a gate one by one, as the sign-off's timer does.
# laypnr times inputs that carry one signal as switching together by default,
# which moved endpoint slacks by up to 30 ps against the sign-off's. No
# setting aligns paths to output ports: laypnr times an output delay against
# the reference pin's early arrival for setup (late for hold) less the
# reconvergence credit, the sign-off's timer against the late one (early for
# hold) with none, so these paths read up to 102 ps worse here (top-r25,
# top-f16 and their engines). The comparison therefore judges endpoints inside a level
# both ways and output ports only against a project figure that is better
# than the sign-off's.
AGREEMENT_TIMER_SETTINGS ?= $(TIMER_SETTINGS)

AGREEMENT_CORNERS = SS:slow TT:typical FF:fast
AGREEMENT_CHECK = $(AGREEMENT_PYTHON) $(CURDIR)/flow/checks/signoff_agreement.py
AGREEMENT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff_agreement agreement_level bad_agreement

# Time both levels as their sign-off does and compare
handoff_agreement:
	status=0; \
	$(AGREEMENT_MAKE) agreement_level AGREEMENT_LEVEL=esc_engine AGREEMENT_CONFIG=$(ENGINE_LEVEL) \
	  AGREEMENT_NETLIST=$(AGREEMENT_ENGINE_NETLIST) AGREEMENT_SPEF=$(AGREEMENT_ENGINE_SPEF) \
	  AGREEMENT_SIGNOFF=$(AGREEMENT_ENGINE_SIGNOFF) || status=1; \
	$(AGREEMENT_MAKE) agreement_level AGREEMENT_LEVEL=powassan_esc AGREEMENT_CONFIG=$(TOP_LEVEL) \
	  AGREEMENT_NETLIST=$(AGREEMENT_TOP_NETLIST) AGREEMENT_SPEF=$(AGREEMENT_TOP_SPEF) \
	  AGREEMENT_SIGNOFF=$(AGREEMENT_TOP_SIGNOFF) || status=1; \
	exit $$status

# Run one session per mode and corner of a level, then compare. A session
# that fails leaves no facts, which the comparison reports.
AGREEMENT_LEVEL ?= esc_engine
AGREEMENT_CONFIG ?= $(ENGINE_LEVEL)
AGREEMENT_LEVEL_OUT = $(AGREEMENT_OUT)/$(AGREEMENT_LEVEL)

agreement_level:
	rm -rf $(AGREEMENT_LEVEL_OUT)
	mkdir -p $(AGREEMENT_LEVEL_OUT)
	$(AGREEMENT_CHECK) sessions --config $(CURDIR)/signoff/$(AGREEMENT_CONFIG).toml > $(AGREEMENT_LEVEL_OUT)/modes.tsv
	while IFS=$$'\t' read -r mode sdc vars; do \
	  for item in $(AGREEMENT_CORNERS); do \
	    corner=$${item%%:*}; role=$${item##*:}; \
	    log=$(AGREEMENT_LEVEL_OUT)/$${mode}_$$corner.log; \
	    echo "Timing $(AGREEMENT_LEVEL) in $$mode at $$corner"; \
	    PLATFORM_DIR=$(PLATFORM_DIR) AGREE_LEVEL=$(AGREEMENT_LEVEL) AGREE_MODE=$$mode AGREE_CORNER=$$corner \
	    AGREE_VARS="$$vars" AGREE_SDC="$$sdc" AGREE_ROOT=$(CURDIR) AGREE_TIMER_SETTINGS="$(AGREEMENT_TIMER_SETTINGS)" \
	    AGREE_NETLIST=$(AGREEMENT_NETLIST) AGREE_SPEF=$(AGREEMENT_SPEF) \
	    AGREE_ENGINE_LIB=$(if $(filter powassan_esc,$(AGREEMENT_LEVEL)),$(AGREEMENT_VIEWS)/esc_engine_$$role.lib) \
	    AGREE_OUT=$(AGREEMENT_LEVEL_OUT)/$$mode/$$corner \
	    $(LAYPNR) -threads $(AGREEMENT_THREADS) -exit $(CURDIR)/flow/handoff/agreement.tcl > $$log 2>&1 \
	    || { tail -5 $$log; rm -f $(AGREEMENT_LEVEL_OUT)/$$mode/$$corner/facts.tsv; }; \
	  done; \
	done < $(AGREEMENT_LEVEL_OUT)/modes.tsv
	$(AGREEMENT_CHECK) compare --level $(AGREEMENT_LEVEL) --config $(CURDIR)/signoff/$(AGREEMENT_CONFIG).toml \
	  --signoff $(AGREEMENT_SIGNOFF) --project $(AGREEMENT_LEVEL_OUT) --tolerance $(AGREEMENT_TOLERANCE) \
	  | tee $(AGREEMENT_LEVEL_OUT)/compare.log; \
	exit $${PIPESTATUS[0]}

# Compare the top's sessions with two copies of its sign-off run: one whose
# functional hold slacks at FF inside the level read 1 ps beyond the
# tolerance better than the project's, and one whose output hold slacks
# there read the project 1 ps beyond the tolerance better than the sign-off
AGREEMENT_BAD = $(AGREEMENT_OUT)/bad

bad_agreement:
	rm -rf $(AGREEMENT_BAD)
	for kind in inside output; do \
	  $(AGREEMENT_CHECK) bad --level powassan_esc --signoff $(AGREEMENT_TOP_SIGNOFF) \
	    --project $(AGREEMENT_OUT)/powassan_esc --out $(AGREEMENT_BAD)/$$kind --mode func --corner FF \
	    --check hold --kind $$kind --tolerance $(AGREEMENT_TOLERANCE) || exit 1; \
	  bash $(CURDIR)/flow/checks/expect_failure.sh $$kind "^FAIL hold func FF $$kind: project .* sign-off .* ps" \
	    $(AGREEMENT_BAD)/$$kind.log \
	    $(AGREEMENT_CHECK) compare --level powassan_esc --config $(CURDIR)/signoff/$(TOP_LEVEL).toml \
	    --signoff $(AGREEMENT_BAD)/$$kind --project $(AGREEMENT_OUT)/powassan_esc \
	    --tolerance $(AGREEMENT_TOLERANCE) || exit 1; \
	done

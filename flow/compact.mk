# ============================================================================
# compact.mk : release 2.0, the compact derivative
# ============================================================================

# The derivative is release 1.2's function on an outline of its own. Its
# stages are the rules of the Makefile, run by a make of their own with
# VARIANT=compact, which reads compact_config.mk and builds under
# build/compact. The two layouts share ECO 1's synthesis and the technology
# set-up, which only release 1.x's make builds.
COMPACT         := $(PROJECT_ROOT)/build/compact
COMPACT_NETLIST := $(PROJECT_ROOT)/build/eco1/results/1_synth.v
COMPACT_CORES   ?= 6
COMPACT_RECORD  ?= $(RECORD)
COMPACT_MAKE     = $(MAKE) --no-print-directory VARIANT=compact NUM_CORES=$(COMPACT_CORES)

ifeq ($(VARIANT),compact)

# ============================================================================
# Netlist
# ============================================================================

$(RESULTS)/1_synth.v: $(COMPACT_NETLIST)
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(dir $<)../reports/1_synth_stat.txt $(REPORTS)/1_synth_stat.txt
	cp $< $@

# ============================================================================
# Sign-off
# ============================================================================

# The layout through its ECO rounds, every own check of release 1.x, the
# floorplan check again on the last round for the spare islands and the
# diodes, the sign-off command with the antenna deck by layer and the
# hand-off views. Each part runs, and the target fails if any of them failed.
.PHONY: derivative-signoff

derivative-signoff: $(RESULTS)/7_3_eco.gds
	@mkdir -p $(LOGS)
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_DB=$(RESULTS)/7_3_eco.odb XCHECK_NETLIST=$(RESULTS)/7_3_eco.v \
	    CHECK_DB=$(RESULTS)/3_1_global_place.odb || { status=1; echo "signoff: $$check failed"; }; \
	done; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(RESULTS)/7_3_eco.odb CHECK_LOG=$(LOGS)/check_floorplan_7_3_eco.log \
	  CHECK_DIODES=1 || { status=1; echo "signoff: check-floorplan on 7_3_eco failed"; }; \
	$(MAKE) --no-print-directory check-diode-faults CHECK_DB=$(RESULTS)/7_3_eco.odb \
	  || { status=1; echo "signoff: check-diode-faults on 7_3_eco failed"; }; \
	$(MAKE) --no-print-directory antenna-deck || { status=1; echo "signoff: antenna-deck failed"; }; \
	signoff run $(SIGNOFF_CONFIG) $(if $(filter 1,$(COMPACT_RECORD)),--record) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log; \
	grep -qE '^SIGNOFF (PASS|OPEN)' $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory test-controls || { status=1; echo "signoff: test-controls failed"; }; \
	$(MAKE) --no-print-directory handoff || { status=1; echo "signoff: handoff failed"; }; \
	exit $$status

else

# ============================================================================
# Calls from release 1.x's make
# ============================================================================

# make compact-TARGET makes TARGET of the derivative, such as compact-place,
# compact-ci-flow or compact-derivative-signoff
compact-%: $(COMPACT_NETLIST)
	+$(COMPACT_MAKE) $*

# Both layouts side by side: release 1.x at its recorded 8 threads, and the
# derivative at COMPACT_CORES. The shared inputs are made first, and the
# derivative's make has no rule for them, so the two makes never write the
# same stamp.
.PHONY: signoff
signoff: $(COMPACT_NETLIST) $(RESULTS)/1_synth.v
	@mkdir -p $(COMPACT)
	status=0; \
	$(COMPACT_MAKE) derivative-signoff COMPACT_RECORD=$(COMPACT_RECORD) > $(COMPACT)/signoff.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory release-signoff || status=1; \
	wait $$compact || { status=1; echo "signoff: derivative failed"; }; \
	grep -E '^(stage|signoff|SIGNOFF|check_)' $(COMPACT)/signoff.log; \
	exit $$status

# Release 1.x and the derivative through global placement side by side, from
# their netlists, which are made first
ci-flows: $(RESULTS)/1_synth.v $(COMPACT_NETLIST)
	@mkdir -p $(CI_OUT)
	status=0; \
	$(COMPACT_MAKE) ci-flow > $(CI_OUT)/compact_flow.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$compact || { status=1; echo "ci: derivative flow failed"; }; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan|SIGNOFF|stage )' $(CI_OUT)/compact_flow.log; \
	exit $$status

endif

# ============================================================================
# eco1_layout.mk : ECO 1 layout on the released database
# ============================================================================

# The edits start from release 1.0's final database and the resynthesised
# patched netlist. Stage variables are private to each rule, so that a
# rebuild of release 1.0 underneath still writes to its own folders.
ECO1_FROM  := $(RESULTS)/7_3_eco
ECO1_EDITS := $(ECO1_RESULTS)/8_0_edits.txt

.PHONY: eco1-layout eco1-match-check

eco1-layout: $(ECO1_DB).gds

# ============================================================================
# Edit list
# ============================================================================

ECO1_MATCH = python3 flow/eco1/match.py --released $(ECO1_FROM).v --def $(ECO1_FROM).def --liberty $(SLOW_LIB_FILES)

eco1_match_INPUTS   = $(ECO1_FROM).v $(ECO1_RESULTS)/1_synth.v flow/eco1/match.py $(SLOW_LIB_FILES)
eco1_match_SETTINGS = $(ECO1_MATCH)

$(ECO1_EDITS): $(ECO1_FROM).odb $(ECO1_RESULTS)/1_synth.v $(STAMPS)/eco1_match.md5
	@mkdir -p $(ECO1_LOGS)
	set -o pipefail; $(ECO1_MATCH) --patched $(ECO1_RESULTS)/1_synth.v --edits $@.new 2>&1 \
	  | tee $(ECO1_LOGS)/8_0_edits.log | grep -E '^match: (PASS|FAIL|[0-9]+ new)'
	mv $@.new $@

# The matcher must find release 1.0 unchanged against its own synthesis, and
# must fail on a copy of that synthesis with one gate changed
ECO1_MUTANT := $(ECO1)/match_check/mutant.v

eco1-match-check: $(ECO1_FROM).odb $(RESULTS)/1_synth.v
	@mkdir -p $(dir $(ECO1_MUTANT))
	$(ECO1_MATCH) --unchanged --patched $(RESULTS)/1_synth.v --edits $(ECO1)/match_check/same.txt \
	  > $(ECO1)/match_check/same.log 2>&1 || { tail -n 5 $(ECO1)/match_check/same.log; exit 1; }
	grep -E '^match: [0-9]+ registers' $(ECO1)/match_check/same.log
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(RESULTS)/1_synth.v > $(ECO1_MUTANT)
	! $(ECO1_MATCH) --unchanged --patched $(ECO1_MUTANT) --edits $(ECO1)/match_check/mutant.txt \
	  > $(ECO1)/match_check/mutant.log 2>&1
	grep -E '^match: (changed|FAIL)' $(ECO1)/match_check/mutant.log

# ============================================================================
# Edits, placement, scan, clock sinks and routing
# ============================================================================

# One session writes the database of each step, 8_1_edit to 8_4_route, since
# the incremental global route must see every edit
eco1_layout_INPUTS   = $(ECO1_EDITS) flow/eco1/layout.tcl flow/scan.tcl $(STAGE_TCL) $(SDC_FILES)
eco1_layout_SETTINGS = $(ECO1_FROM)

$(ECO1_RESULTS)/8_4_route.odb: private RESULTS = $(ECO1_RESULTS)
$(ECO1_RESULTS)/8_4_route.odb: private LOGS = $(ECO1_LOGS)
$(ECO1_RESULTS)/8_4_route.odb: private REPORTS = $(ECO1_REPORTS)
$(ECO1_RESULTS)/8_4_route.odb: private export ECO1_START = $(ECO1_FROM).odb
$(ECO1_RESULTS)/8_4_route.odb: private export ECO1_EDIT_LIST = $(ECO1_EDITS)
$(ECO1_RESULTS)/8_4_route.odb: $(ECO1_EDITS) $(STAMPS)/eco1_layout.md5
	@mkdir -p $(ECO1_REPORTS)
	$(call run_stage,eco1/layout,8_4_route)

# ============================================================================
# Repair round on sign-off parasitics
# ============================================================================

# The released full round runs on the ECO's database, on the parasitics that
# sign-off extracted from the routed edits. It adds no cell ahead of timing
# repair there, so every net still has wires and timing repair switches to
# routed parasitics. The second slew and load repair then keeps placement
# trees, since it stops with RSZ-0074 on trees from global routes that the
# round never loads.
# Folder of sign-off's extraction of a stage. Its name differs from the
# environment names that the stages read: a target variable that calls a
# function of its own name recurses without end, and make stops on it.
ECO1_EXTRACTION = $(PROJECT_ROOT)/build/signoff/eco1_$(1)/parasitics

$(call ECO1_EXTRACTION,%)/.done: $(ECO1_RESULTS)/%.odb $(ECO1_DESIGN) $(STAMPS)/eco1_parasitics_%.md5
	@rm -f $@
	@mkdir -p $(ECO1_LOGS)
	set -o pipefail; signoff run signoff/woodruff_cem_eco1.toml --only parasitics -D stage=$* \
	  --out $(dir $(call ECO1_EXTRACTION,$*)) 2>&1 | tee $(ECO1_LOGS)/eco1_parasitics_$*.log | tail -n 3
	@grep -q '^PASS  parasitics' $(ECO1_LOGS)/eco1_parasitics_$*.log
	@touch $@

define eco1_round
eco1_parasitics_$(1)_INPUTS = $(ECO1_RESULTS)/$(1).odb

$(ECO1_RESULTS)/$(2).odb: private RESULTS = $(ECO1_RESULTS)
$(ECO1_RESULTS)/$(2).odb: private LOGS = $(ECO1_LOGS)
$(ECO1_RESULTS)/$(2).odb: private REPORTS = $(ECO1_REPORTS)
$(ECO1_RESULTS)/$(2).odb: private export ECO_FROM = $(1)
$(ECO1_RESULTS)/$(2).odb: private export ECO_TO = $(2)
$(ECO1_RESULTS)/$(2).odb: private export ECO_KIND = $(3)
$(ECO1_RESULTS)/$(2).odb: private export ECO_PARASITICS = $(call ECO1_EXTRACTION,$(1))
$(ECO1_RESULTS)/$(2).odb: private export ECO_PLACEMENT_TREES = 1
$(ECO1_RESULTS)/$(2).odb: $(ECO1_RESULTS)/$(1).odb $(call ECO1_EXTRACTION,$(1))/.done $(STAMPS)/eco.md5
	$$(call run_stage,eco,$(2))
endef

$(eval $(call eco1_round,8_4_route,9_1_eco,full))

# ============================================================================
# Views
# ============================================================================

# The round writes the filled database, its netlist and its DEF
$(ECO1_RESULTS)/9_1_eco.v $(ECO1_RESULTS)/9_1_eco.def: $(ECO1_RESULTS)/9_1_eco.odb

$(ECO1_RESULTS)/9_1_eco.gds: private RESULTS = $(ECO1_RESULTS)
$(ECO1_RESULTS)/9_1_eco.gds: private LOGS = $(ECO1_LOGS)
$(ECO1_RESULTS)/9_1_eco.gds: $(ECO1_RESULTS)/9_1_eco.odb $(GDS_LYT)
	$(call stream_gds,9_1_eco)

# ============================================================================
# New paths
# ============================================================================

.PHONY: eco1-new-paths

eco1_parasitics_9_1_eco_INPUTS = $(ECO1_RESULTS)/9_1_eco.odb

# Setup and hold of the paths into and out of the new and reconnected
# registers, on the extraction of the ECO's last database
eco1-new-paths: private RESULTS = $(ECO1_RESULTS)
eco1-new-paths: private REPORTS = $(ECO1_REPORTS)
eco1-new-paths: private export ECO1_STAGE = 9_1_eco
eco1-new-paths: private export ECO1_PARASITICS = $(call ECO1_EXTRACTION,9_1_eco)
eco1-new-paths: private export ECO1_EDIT_LIST = $(ECO1_EDITS)
eco1-new-paths: $(call ECO1_EXTRACTION,9_1_eco)/.done
	set -o pipefail; $(OPENROAD) flow/eco1/new_paths.tcl 2>&1 | tee $(ECO1_LOGS)/new_paths.log | grep -vE '^(\[|OpenROAD|Features|This program|Components)'

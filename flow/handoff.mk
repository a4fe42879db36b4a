# ============================================================================
# handoff.mk : views of the final block for chip integration
# ============================================================================

# The database folder has a name of its own. RESULTS given to a sub-make
# would also rename the flow's targets, and two rules would then write the
# same netlist.
HANDOFF         ?= $(OUT)/handoff
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_STAGE   ?= 7_3_eco
HANDOFF_CONFIG  ?= $(SIGNOFF_CONFIG)
HANDOFF_DB      := $(HANDOFF_RESULTS)/$(HANDOFF_STAGE)
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_STAMP   := $(HANDOFF_WORK)/stamps
HANDOFF_NAME    := $(HANDOFF)/$(DESIGN_NAME)

HANDOFF_CORNERS    := slow typ fast
HANDOFF_MODES      := func shift capture
HANDOFF_SDC_FILES  := $(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_OBSTRUCTED := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_FREE       := TopMetal2
HANDOFF_SUPPLY     := VDD=POWER VSS=GROUND

HANDOFF_VIEWS := $(addprefix $(HANDOFF_NAME),.gds .lef .v _pg.v) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(mode)_$(corner).lib)) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-faults
handoff: $(HANDOFF_WORK)/checks.txt

# ============================================================================
# Content stamps
# ============================================================================

# The final database is read by content and has no rule here, so hand-off
# never remakes the signed-off layout
handoff_database_INPUTS   = $(HANDOFF_DB).odb
handoff_database_SETTINGS = $(HANDOFF_DB) $(HANDOFF_CONFIG)
handoff_gds_INPUTS        = $(HANDOFF_DB).gds
handoff_abstract_INPUTS   = $(HANDOFF_STAMP)/handoff_database.md5 flow/handoff/abstract.tcl flow/load.tcl
handoff_extraction_INPUTS = $(HANDOFF_STAMP)/handoff_database.md5
handoff_timing_INPUTS     = $(HANDOFF_STAMP)/handoff_database.md5 flow/handoff/timing_model.tcl \
                            flow/handoff/constraints.tcl flow/load.tcl $(HANDOFF_SDC_FILES)
handoff_timing_SETTINGS   = $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES) $(HANDOFF_NOTE)

$(HANDOFF_STAMP)/%.md5: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; { for f in $($*_INPUTS); do md5sum < $$f || exit 1; done; echo '$($*_SETTINGS)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(HANDOFF_STAMP)/handoff_,abstract.md5 extraction.md5 timing.md5): $(HANDOFF_STAMP)/handoff_database.md5

define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_DB=$(HANDOFF_DB).odb $(2) $(OPENROAD) $(PROJECT_ROOT)/flow/handoff/$(1).tcl \
	  > $(HANDOFF_WORK)/logs/$(notdir $@).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/$(notdir $@).log; exit 1; }
	@test -s $@
endef

# ============================================================================
# Layout, abstract and netlists
# ============================================================================

$(HANDOFF_NAME).gds: $(HANDOFF_STAMP)/handoff_gds.md5
	cp $(HANDOFF_DB).gds $@

$(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_pg.v &: $(HANDOFF_STAMP)/handoff_abstract.md5
	$(call handoff_session,abstract,HANDOFF_NAME=$(HANDOFF_NAME))

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off reads the database through its own configuration, so it runs in
# the checkout whose build holds HANDOFF_RESULTS. The database that it
# extracted must be the one handed off.
HANDOFF_ROOT       := $(abspath $(HANDOFF_RESULTS)/../../..)
HANDOFF_EXTRACTION := $(HANDOFF_WORK)/extraction

$(HANDOFF_EXTRACTION)/.done: $(HANDOFF_STAMP)/handoff_extraction.md5
	@mkdir -p $(HANDOFF_WORK)/logs
	@rm -f $@
	set -o pipefail; cd $(HANDOFF_ROOT) && signoff run $(HANDOFF_CONFIG) --only parasitics -D stage=$(HANDOFF_STAGE) \
	  -j $(NUM_CORES) --out $(HANDOFF_EXTRACTION) 2>&1 | tee $(HANDOFF_WORK)/logs/extraction.log | tail -n 3
	@grep -q '^PASS  parasitics' $(HANDOFF_WORK)/logs/extraction.log
	cmp $(HANDOFF_EXTRACTION)/layout/final.odb $(HANDOFF_DB).odb
	@touch $@

$(HANDOFF_NAME)_%.spef: $(HANDOFF_EXTRACTION)/.done
	test $$(ls $(HANDOFF_EXTRACTION)/parasitics/$*_*.spef | wc -l) -eq 1
	cp $(HANDOFF_EXTRACTION)/parasitics/$*_*.spef $@

# ============================================================================
# Timing models and constraints
# ============================================================================

# write_timing_model counts the clock port's driving cell into every arc, and
# adds the port loads to its load index, so each model reads its mode's
# constraints without either
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/$(DESIGN_NAME)_$(1)_model.sdc

# write_timing_model leaves the derates of the constraints out of its arcs,
# and a derate on the block instance reaches its delay arcs only, not its
# setup and hold arcs. Each model states what the chip must add, and the view
# check reads it back.
HANDOFF_NOTE := The arcs hold no on-chip variation, because the 5% early and late derates of the \
                block constraints are not inside them. The chip must derate the delay arcs of this \
                block by 0.95 early and 1.05 late (set_timing_derate -cell_delay on the block \
                instance). That derate does not reach the setup and hold arcs, so the chip must add \
                to each input check a margin of 5% of the sum of the arc value and twice the \
                max_clock_tree_path of its clock.

$(HANDOFF_NAME)_%.lib: export HANDOFF_NOTE := $(HANDOFF_NOTE)

define handoff_mode
$(call HANDOFF_MODEL_SDC,$(1)): $(HANDOFF_STAMP)/handoff_timing.md5
	grep -v -E '^set_(driving_cell|load) ' constraints/$(DESIGN_NAME)_$(1).sdc > $$@
	! grep -E 'set_(driving_cell|load)' $$@

$(HANDOFF_NAME)_$(1)_%.lib: $(HANDOFF_NAME)_%.spef $(call HANDOFF_MODEL_SDC,$(1)) $(HANDOFF_STAMP)/handoff_timing.md5
	$$(call handoff_session,timing_model,HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* HANDOFF_SPEF=$$< \
	  HANDOFF_SDC=$(call HANDOFF_MODEL_SDC,$(1)) HANDOFF_OUT=$$@)

$(HANDOFF_NAME)_$(1)_%.sdc: $(HANDOFF_NAME)_%.spef $(HANDOFF_STAMP)/handoff_timing.md5
	$$(call handoff_session,constraints,HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* HANDOFF_SPEF=$$< HANDOFF_OUT=$$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# ============================================================================
# View checks
# ============================================================================

check_views = python3 flow/handoff/check_views.py --views $(1) --design $(DESIGN_NAME) --map $(PLATFORM_DIR)/sg13g2.map \
                --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --obstructed $(HANDOFF_OBSTRUCTED) \
                --free $(HANDOFF_FREE) --supply $(HANDOFF_SUPPLY) --supply_layer TopMetal1 --note "$(HANDOFF_NOTE)"

$(HANDOFF_WORK)/checks.txt: $(HANDOFF_VIEWS) flow/handoff/check_views.py
	set -o pipefail; $(call check_views,$(HANDOFF)) | tee $@.new
	mv $@.new $@

# The check must fail on copies of the views with planted faults, each on
# its own item
HANDOFF_FAULTS      := $(HANDOFF_WORK)/faults
HANDOFF_FAULT_ITEMS := netlist lef_VDD lef_obstructions gds_pins lib_clock_clk_core lib_capture_fast spef_fast sdc_func_slow

handoff-faults: $(HANDOFF_WORK)/checks.txt
	@rm -rf $(HANDOFF_FAULTS)
	@for fault in $(HANDOFF_FAULT_ITEMS); do \
	  mkdir -p $(HANDOFF_FAULTS)/$$fault && ln -s $(HANDOFF_VIEWS) $(HANDOFF_FAULTS)/$$fault/; \
	done
	cd $(HANDOFF_FAULTS) && \
	ln -sf $(HANDOFF_NAME).v netlist/$(DESIGN_NAME)_pg.v && \
	rm lef_VDD/$(DESIGN_NAME).lef && sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF_NAME).lef > lef_VDD/$(DESIGN_NAME).lef && \
	rm lef_obstructions/$(DESIGN_NAME).lef && sed '/^    LAYER Metal3 ;$$/,+1d' $(HANDOFF_NAME).lef > lef_obstructions/$(DESIGN_NAME).lef && \
	ln -sf $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds gds_pins/$(DESIGN_NAME).gds && \
	ln -sf $(HANDOFF_NAME)_func_slow.lib lib_clock_clk_core/$(DESIGN_NAME)_func_fast.lib && \
	rm lib_capture_fast/$(DESIGN_NAME)_capture_fast.lib && \
	rm spef_fast/$(DESIGN_NAME)_fast.spef && head -n 100000 $(HANDOFF_NAME)_fast.spef > spef_fast/$(DESIGN_NAME)_fast.spef && \
	rm sdc_func_slow/$(DESIGN_NAME)_func_slow.sdc && \
	{ echo 'source constraints/woodruff_cem_func.sdc'; cat $(HANDOFF_NAME)_func_slow.sdc; } > sdc_func_slow/$(DESIGN_NAME)_func_slow.sdc
	@for fault in $(HANDOFF_FAULT_ITEMS); do \
	  ! $(call check_views,$(HANDOFF_FAULTS)/$$fault) > $(HANDOFF_FAULTS)/$$fault.log 2>&1 \
	    || { echo "check_views passed the $$fault fault"; exit 1; }; \
	  grep "^FAIL  $$fault " $(HANDOFF_FAULTS)/$$fault.log || { echo "check_views missed $$fault"; exit 1; }; \
	done

# ============================================================================
# Makefile : woodruff_cem implementation flow
# ============================================================================

SHELL        := /bin/bash
PROJECT_ROOT := $(abspath .)

# Release 1.x's layout, or the compact derivative of release 2.0, which has
# build folders, settings and a sign-off configuration of its own. The
# derivative's own checks read the patched copy of ECO 1.
VARIANT ?= release
ifeq ($(VARIANT),compact)
OUT            := $(PROJECT_ROOT)/build/compact
BUILD          := $(OUT)
SIGNOFF_CONFIG := signoff/woodruff_cem_compact.toml
CHECK_DESIGN   := $(PROJECT_ROOT)/build/eco1/src/design.json --root $(PROJECT_ROOT)
else
OUT            := $(PROJECT_ROOT)/build
BUILD          := $(OUT)/flow
SIGNOFF_CONFIG := signoff/woodruff_cem.toml
CHECK_DESIGN   := design.json
endif

RESULTS      := $(BUILD)/results
LOGS         := $(BUILD)/logs
REPORTS      := $(BUILD)/reports
STAMPS       := $(BUILD)/stamps

export PLATFORM_DIR := $(PROJECT_ROOT)/build/flow/platform/ihp-sg13g2
export NUM_CORES    ?= 8
export TMPDIR       ?= /tmp
export PROJECT_ROOT RESULTS LOGS REPORTS

include flow/config.mk

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
ORFS     := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
              WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base
ORFS_OUT := $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

SDC_FILES   := constraints/woodruff_cem_func.sdc constraints/woodruff_cem_shift.sdc
STAGE_TCL   := flow/load.tcl flow/report.tcl flow/capture_hold.tcl

# Stamps and extraction marks are kept, so that a later call finds them
.SECONDARY:

.PHONY: all tcl platform synth floorplan pdn power-sources place cts grt route final eco ci ci-function ci-eco1 ci-flow ci-flows stage-margins rc-correlation test-controls check-floorplan check-floorplan-faults check-diode-faults early image congestion-map spare-sites run-table rc-fit antenna-deck clean FORCE
all: eco

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the content of its inputs or settings changes, never on
# a file's date alone. Each rule names the stage before ahead of its stamp, so
# that the stamp reads that stage's new result.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@{ for f in $($*_INPUTS); do md5sum < $$f; done; echo '$($*_SETTINGS)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Technology set-up
# ============================================================================

platform_INPUTS   = flow/platform/make_platform.py $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/*.mk $(FLOW_HOME)/platforms/ihp-sg13g2/*.tcl)
platform_SETTINGS = $(FLOW_HOME)

platform: $(PLATFORM_DIR)/settings.tcl

# The derivative reads the set-up that release 1.x's build made
ifneq ($(VARIANT),compact)
$(PLATFORM_DIR)/settings.tcl: $(STAMPS)/platform.md5
	python3 flow/platform/make_platform.py --stock $(FLOW_HOME)/platforms/ihp-sg13g2 --out $(PLATFORM_DIR)
endif

# ============================================================================
# Synthesis
# ============================================================================

synth_INPUTS   = $(VERILOG_FILES) $(SDC_FILES) $(PLATFORM_DIR)/settings.tcl
synth_SETTINGS = $(VERILOG_FILES) $(VERILOG_TOP_PARAMS) $(SYNTH_HDL_FRONTEND) $(ABC_AREA) \
                 $(ABC_CLOCK_PERIOD_IN_PS) $(LIB_FILES) $(ADDITIONAL_LEFS)

synth: $(RESULTS)/1_synth.v

# The derivative takes the netlist of ECO 1's synthesis (compact.mk)
ifneq ($(VARIANT),compact)
$(RESULTS)/1_synth.v: $(PLATFORM_DIR)/settings.tcl $(STAMPS)/synth.md5
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	$(ORFS) clean_synth
	set -o pipefail; /usr/bin/time -f 'synth %e s' $(ORFS) synth 2>&1 | tail -n 40
	cp $(ORFS_OUT)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(REPORTS)/1_synth_stat.txt
endif

# ============================================================================
# Floorplan and power grid
# ============================================================================

# Settings of the diodes at the SRAMs, which the floorplan, placement,
# global routing and the ECO rounds read
MACRO_DIODE_SETTINGS = $(MACRO_DIODES) $(MACRO_DIODE_MASTER) $(MACRO_DIODE_REACH) $(MACRO_DIODE_LOAD_REACH)

floorplan_INPUTS   = $(RESULTS)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl \
                     flow/macro_diodes.tcl $(STAGE_TCL) $(SDC_FILES) $(PLATFORM_DIR)/settings.tcl
floorplan_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(COEFFICIENT_GAP) \
                     $(MACRO_X_WEST) $(MACRO_X_EAST) $(MACRO_X_COEFFICIENT) $(NORTH_PIN_SPAN) $(PIN_DISTANCE) \
                     $(CORNERS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(ADDITIONAL_LEFS) $(MACRO_DIODE_SETTINGS) \
                     $(MACRO_EDGE_BLOCKAGE)
pdn_INPUTS         = $(RESULTS)/2_1_floorplan.odb flow/pdn.tcl $(STAGE_TCL) $(PLATFORM_DIR)/pdn.tcl

floorplan: $(RESULTS)/2_1_floorplan.odb
pdn: $(RESULTS)/2_2_pdn.odb

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v $(STAMPS)/floorplan.md5
	$(call run_stage,floorplan,2_1_floorplan)

$(RESULTS)/2_2_pdn.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/pdn.md5
	$(call run_stage,pdn,2_2_pdn)

# The IR analysis feeds the grid at the chip's TopMetal2 crossings, written
# into an include of the sign-off configuration that is committed
POWER_SOURCES := $(PROJECT_ROOT)/$(SIGNOFF_CONFIG:.toml=.power.toml)

power-sources: $(RESULTS)/2_2_pdn.odb
	POWER_SOURCES=$(POWER_SOURCES) $(OPENROAD) flow/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources.log | grep -E '^(power_sources|Error)'
	@test -s $(POWER_SOURCES)

# ============================================================================
# Placement
# ============================================================================

global_place_INPUTS   = $(RESULTS)/2_2_pdn.odb flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(STAGE_TCL) $(SDC_FILES)
global_place_SETTINGS = $(PLACE_DENSITY) $(PLACE_PADDING) $(SCAN_CHAINS_CORE) $(SCAN_CHAINS_FABRIC) $(SETUP_MARGIN_PLACE) \
                        $(MAX_UTILIZATION_REPAIR) $(MACRO_HALO) $(REPAIR_SLEW_MARGIN) $(REPAIR_CAP_MARGIN) \
                        $(SPARE_ISLANDS) $(SPARE_MIX) $(SPARE_TIE_LOADS)
detail_place_INPUTS   = $(RESULTS)/3_1_global_place.odb flow/detail_place.tcl flow/macro_diodes.tcl $(STAGE_TCL) $(SDC_FILES)
detail_place_SETTINGS = $(SETUP_MARGIN_PLACE) $(MAX_UTILIZATION_REPAIR) $(PLACE_PADDING) $(MACRO_DIODE_SETTINGS)

place: $(RESULTS)/3_2_detail_place.odb

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_2_pdn.odb $(STAMPS)/global_place.md5
	$(call run_stage,global_place,3_1_global_place)

$(RESULTS)/3_2_detail_place.odb: $(RESULTS)/3_1_global_place.odb $(STAMPS)/detail_place.md5
	$(call run_stage,detail_place,3_2_detail_place)

define run_stage
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	set -o pipefail; /usr/bin/time -f '$(2) %e s %M kB' $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log | grep -E '^(\[ERROR|Error|$(2) |stage )' || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
	@test -s $@
endef

# ============================================================================
# Clock trees
# ============================================================================

cts_INPUTS   = $(RESULTS)/3_2_detail_place.odb flow/cts.tcl flow/report_corners.tcl flow/spares.tcl flow/macro_diodes.tcl $(STAGE_TCL) $(SDC_FILES)
cts_SETTINGS = $(SETUP_MARGIN_CTS) $(HOLD_SLACK_MARGIN) $(CAPTURE_HOLD_MARGIN) $(MAX_UTILIZATION_REPAIR) $(PLACE_PADDING) \
               $(REPAIR_SLEW_MARGIN) $(REPAIR_CAP_MARGIN) $(SPARE_ISLANDS) $(SPARE_MIX) $(MACRO_DIODE_SETTINGS)

cts: $(RESULTS)/4_1_cts.odb

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_2_detail_place.odb $(STAMPS)/cts.md5
	$(call run_stage,cts,4_1_cts)

# ============================================================================
# Routing
# ============================================================================

global_route_INPUTS   = $(RESULTS)/4_1_cts.odb flow/global_route.tcl flow/report_corners.tcl flow/macro_diodes.tcl $(STAGE_TCL) $(SDC_FILES)
global_route_SETTINGS = $(SETUP_MARGIN_GRT) $(HOLD_SLACK_MARGIN) $(CAPTURE_HOLD_MARGIN) $(MAX_UTILIZATION_REPAIR) $(PLACE_PADDING) \
                        $(REPAIR_SLEW_MARGIN) $(REPAIR_CAP_MARGIN) $(MACRO_DIODE_SETTINGS)
detail_route_INPUTS = $(RESULTS)/5_1_grt.odb flow/detail_route.tcl flow/macro_diodes.tcl $(STAGE_TCL) $(SDC_FILES)
detail_route_SETTINGS = $(MACRO_DIODES)

grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_1_cts.odb $(STAMPS)/global_route.md5
	$(call run_stage,global_route,5_1_grt)

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/detail_route.md5
	$(call run_stage,detail_route,5_2_route)

# ============================================================================
# Fill and GDS
# ============================================================================

final_INPUTS = $(RESULTS)/5_2_route.odb flow/final.tcl flow/report_corners.tcl $(STAGE_TCL) $(SDC_FILES)
GDS_LYT      = $(BUILD)/gds/woodruff_cem.lyt
STREAM_GDS   = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_2_route.odb $(STAMPS)/final.md5
	$(call run_stage,final,6_final)

# The layer file names its LEFs by absolute path. Relative ones count from
# the DEF's folder, and a GDS streamed with wrong ones loses its vias with a
# warning only.
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# The platform's layer file is written with its settings. Named as a
# prerequisite of its own, it is missed by make's folder cache when the
# platform is made in the same call.
$(GDS_LYT): $(PLATFORM_DIR)/settings.tcl
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<map-file>.*</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' $(PLATFORM_DIR)/sg13g2.lyt > $@

# The SRAM views hold bit-cell kit cells with no layout, which the kit's
# own flow settings allow to stay empty
define stream_gds
	GDS_ALLOW_EMPTY='$(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk)' \
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS)/$(1).def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(GDS_LYT) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/$(1)_gds.log 2>&1 \
	  || { grep ERROR $(LOGS)/$(1)_gds.log | head -n 20; exit 1; }
	mv $(@:.gds=.part.gds) $@
endef

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(GDS_LYT)
	$(call stream_gds,6_final)

# ============================================================================
# ECO on sign-off parasitics
# ============================================================================

# Sign-off extracts the routed database, and each ECO round repairs against
# those parasitics. Cells that a round adds are timed on estimates until the
# next extraction, so a second full round settles what the first one moved,
# and a last round only resizes. Its database is the one that sign-off judges.
ECO_INPUT = $(OUT)/signoff/eco_$(1)/parasitics

eco_INPUTS   = flow/eco.tcl flow/report_corners.tcl flow/macro_diodes.tcl $(STAGE_TCL) $(SDC_FILES)
eco_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(CAPTURE_HOLD_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_SLEW_MARGIN) \
               $(ECO_CAP_MARGIN) $(MAX_UTILIZATION_REPAIR) $(PLACE_PADDING) $(ECO_PLACEMENT_TREES) $(TYP_LIB_FILES) \
               $(MACRO_DIODE_SETTINGS)

eco: $(RESULTS)/7_3_eco.gds

$(call ECO_INPUT,%)/.done: $(RESULTS)/%.odb $(STAMPS)/eco_parasitics_%.md5
	@rm -f $@
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) --only parasitics -D stage=$* --out $(dir $(call ECO_INPUT,$*)) 2>&1 \
	  | tee $(LOGS)/eco_parasitics_$*.log | tail -n 3
	@grep -q '^PASS  parasitics' $(LOGS)/eco_parasitics_$*.log
	@touch $@

# One round: the database before, the round, and its kind
define eco_round
eco_parasitics_$(1)_INPUTS = $(RESULTS)/$(1).odb

$(RESULTS)/$(2).odb: export ECO_FROM = $(1)
$(RESULTS)/$(2).odb: export ECO_TO = $(2)
$(RESULTS)/$(2).odb: export ECO_KIND = $(3)
$(RESULTS)/$(2).odb: export ECO_PARASITICS = $(call ECO_INPUT,$(1))
$(RESULTS)/$(2).odb: $(RESULTS)/$(1).odb $(call ECO_INPUT,$(1))/.done $(STAMPS)/eco.md5
	$$(call run_stage,eco,$(2))
endef

$(eval $(call eco_round,6_final,7_1_eco,full))
$(eval $(call eco_round,7_1_eco,7_2_eco,full))
$(eval $(call eco_round,7_2_eco,7_3_eco,timing))

$(RESULTS)/7_3_eco.gds: $(RESULTS)/7_3_eco.odb $(GDS_LYT)
	$(call stream_gds,7_3_eco)

# ============================================================================
# Antenna deck by layer
# ============================================================================

# Sign-off runs this copy of the kit's antenna deck as an own deck of the
# derivative. It counts a diffusion only on the layers at and above the one
# whose metal joins it to the gate, so every gate is judged against the ratio
# without a diode below that layer. The copy must hold its three changes.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK  := $(BUILD)/antenna/antenna_strict.drc

antenna-deck:
	@mkdir -p $(dir $(ANTENNA_DECK))
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DECK).new
	@grep -qF "put('has_diode', 0)" $(ANTENNA_DECK).new && grep -qF '{ "d" => diode, var =>' $(ANTENNA_DECK).new \
	  && grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DECK).new \
	  && grep -qF "script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_DECK).new \
	  || { rm -f $(ANTENNA_DECK).new; echo "antenna-deck: the copy lacks one of its changes"; exit 1; }
	mv $(ANTENNA_DECK).new $(ANTENNA_DECK)

# Any script in a session with the flow's views and settings
tcl:
	$(OPENROAD) $(SCRIPT)

# ============================================================================
# Checks
# ============================================================================

CHECK_DB     ?= $(RESULTS)/3_1_global_place.odb
CHECK_DIODES ?= 0
CHECK_LOG    ?= $(LOGS)/check_floorplan.log
FAULTY_DB    := $(BUILD)/check_faults/faulty.odb

check-floorplan: $(CHECK_DB)
	@mkdir -p $(LOGS)
	set -o pipefail; CHECK_DB=$(CHECK_DB) CHECK_DIODES=$(CHECK_DIODES) $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(CHECK_LOG) | grep -E '^(PASS|FAIL|NOTE|check_floorplan|Error)'
	@grep -q '^check_floorplan: PASS' $(CHECK_LOG)

# The check must fail on a database with planted faults, each on its own item
check-floorplan-faults: $(CHECK_DB)
	@mkdir -p $(dir $(FAULTY_DB)) $(LOGS)
	CHECK_DB=$(CHECK_DB) FAULTY_DB=$(FAULTY_DB) $(OPENROAD) tests/cases/check_floorplan_faults.tcl > $(LOGS)/check_floorplan_faults.log 2>&1
	! CHECK_DB=$(FAULTY_DB) $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_faulty.log 2>&1
	@grep -E '^FAIL' $(LOGS)/check_floorplan_faulty.log
	@for item in macro_orientation macro_pins pin_sides scan_chain scan_end supply_nets \
	  $(if $(strip $(SPARE_ISLANDS)),scan_spares spare_outputs spare_inputs spare_points) \
	  $(if $(filter 1,$(MACRO_DIODES)),macro_diode_cells); do \
	  grep -q "^FAIL  $$item " $(LOGS)/check_floorplan_faulty.log || { echo "check_floorplan missed $$item"; exit 1; }; \
	done

# The diode items on a routed database must fail on its own planted faults
check-diode-faults: $(CHECK_DB)
	@mkdir -p $(dir $(FAULTY_DB)) $(LOGS)
	CHECK_DB=$(CHECK_DB) FAULTY_DB=$(FAULTY_DB) $(OPENROAD) tests/cases/check_diode_faults.tcl > $(LOGS)/check_diode_faults.log 2>&1
	! CHECK_DB=$(FAULTY_DB) CHECK_DIODES=1 $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_diode_faulty.log 2>&1
	@grep -E '^FAIL  macro_diode' $(LOGS)/check_diode_faulty.log
	@for item in macro_diode_cells macro_diode_inputs macro_diode_loads; do \
	  grep -q "^FAIL  $$item " $(LOGS)/check_diode_faulty.log || { echo "check_floorplan missed $$item"; exit 1; }; \
	done

early: $(CHECK_DB)
	@mkdir -p $(LOGS)
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DB) 2>&1 | tee $(LOGS)/signoff_early.log | tail -n 40

# Every check runs, and the target fails if any of them failed
ci-flow: $(RESULTS)/3_1_global_place.odb
	status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$< || status=1; \
	$(MAKE) --no-print-directory check-floorplan-faults CHECK_DB=$< || status=1; \
	$(MAKE) --no-print-directory early CHECK_DB=$< || status=1; \
	exit $$status

# ============================================================================
# Layout picture
# ============================================================================

IMAGE_DB  ?= $(RESULTS)/3_2_detail_place.odb
IMAGE_PNG ?= runs/woodruff_cem_placed.png

# Spare islands are marked where the layout has them
ifneq ($(strip $(SPARE_ISLANDS)),)
IMAGE_MARK_TCL  = ; source flow/spares.tcl; write_spare_marks $(BUILD)/image/marks.txt
IMAGE_MARK_ARGS = -rd marks=$(BUILD)/image/marks.txt -rd "mark_name=Spare islands"
endif

image: $(IMAGE_DB) flow/layout_image.py
	@mkdir -p $(BUILD)/image $(dir $(IMAGE_PNG))
	$(OPENROAD) <(echo "read_db $(IMAGE_DB); write_def $(BUILD)/image/layout.def $(IMAGE_MARK_TCL)") > $(LOGS)/image.log 2>&1
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/image/layout.def \
	  -rd "lef_files=$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map $(IMAGE_MARK_ARGS) -rd image=$(IMAGE_PNG) >> $(LOGS)/image.log 2>&1
	@test -s $(IMAGE_PNG)

CONGESTION_DB  ?= $(RESULTS)/5_1_grt.odb
CONGESTION_PNG ?= runs/woodruff_cem_congestion.png
CONGESTION_DIR := $(BUILD)/congestion
OPENROAD_GUI   := openroad -gui -no_init -exit -threads $(NUM_CORES)

# The database is tested rather than named as a prerequisite, because its rule
# would rerun the stages. Without -exit a failing script leaves the GUI waiting.
congestion-map: flow/congestion_map.tcl flow/congestion_map.py
	@test -f $(CONGESTION_DB) || { echo "congestion-map: no database $(CONGESTION_DB)"; exit 1; }
	@mkdir -p $(CONGESTION_DIR) $(LOGS) $(dir $(CONGESTION_PNG))
	@rm -f $(CONGESTION_DIR)/routing.csv $(CONGESTION_DIR)/srams.txt
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_DIR=$(CONGESTION_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_GUI) flow/congestion_map.tcl < /dev/null > $(LOGS)/congestion_map.log 2>&1 \
	  || { tail -n 30 $(LOGS)/congestion_map.log; exit 1; }
	set -o pipefail; python3 flow/congestion_map.py $(CONGESTION_DIR)/routing.csv $(CONGESTION_DIR)/srams.txt \
	  $(CONGESTION_PNG) 2>&1 | tee -a $(LOGS)/congestion_map.log
	@test -s $(CONGESTION_PNG)

# Placed logic and congestion around each spare island, against one or more
# heat maps given as LABEL=CSV
SPARE_DB        ?= $(RESULTS)/3_2_detail_place.odb
CONGESTION_MAPS ?= map=$(CONGESTION_DIR)/routing.csv

spare-sites: flow/spare_sites.py flow/spares.tcl
	@test -f $(SPARE_DB) || { echo "spare-sites: no database $(SPARE_DB)"; exit 1; }
	@mkdir -p $(BUILD)/spares $(LOGS)
	$(OPENROAD) <(echo "read_db $(SPARE_DB); source flow/spares.tcl; write_spare_density $(BUILD)/spares/density.txt") \
	  > $(LOGS)/spare_sites.log 2>&1 || { tail -n 20 $(LOGS)/spare_sites.log; exit 1; }
	set -o pipefail; python3 flow/spare_sites.py $(BUILD)/spares/density.txt $(CONGESTION_MAPS) | tee -a $(LOGS)/spare_sites.log

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/stamps $(BUILD)/orfs

# ============================================================================
# Continuous integration
# ============================================================================

# Sign-off's function group on the RTL of release 1.0 and on ECO 1's patched
# copy, then the flow through global placement with its checks. Every part
# runs, and the target fails if any of them failed.
CI_OUT := $(PROJECT_ROOT)/build/ci

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for part in function eco1 flows; do \
	  if $(MAKE) --no-print-directory ci-$$part; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$part failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-eco1: eco1-ci

ci-function:
	set -o pipefail; signoff run signoff/woodruff_cem.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff 2>&1 \
	  | tee $(CI_OUT)/signoff.log
	@grep -q '^SIGNOFF PARTIAL' $(CI_OUT)/signoff.log
	$(MAKE) --no-print-directory gate-check

# ============================================================================
# Own layout checks
# ============================================================================

# The capture removal is read from the last stage of each step that repairs it
CAPTURE_STAGES := 4_1_cts 5_1_grt 7_3_eco

stage-margins:
	REPORTS=$(REPORTS) CAPTURE_STAGES="$(CAPTURE_STAGES)" tclsh flow/check_stage_margins.tcl

RC_TABLE  := $(BUILD)/rc_correlation/paths.txt
RC_PROBES := $(BUILD)/rc_fit

# Extracted timing of the routed database picks the 500 worst paths, then the
# global-route estimate times the same paths on the global-routed database.
# Both hold the same netlist: against the ECO's database, its resized cells
# read as RC error (up to 7.8% on one path in run S2).
rc-correlation: ROUTED_DB = $(RESULTS)/6_final.odb
rc-correlation:
	@test -s $(ROUTED_DB) && test -s $(RESULTS)/5_1_grt.odb || { echo "rc-correlation: FAIL missing database"; exit 1; }
	@mkdir -p $(dir $(RC_TABLE)) $(LOGS)
	PHASE=extracted ROUTED_DB=$(ROUTED_DB) RC_TABLE=$(RC_TABLE) $(OPENROAD) flow/rc_correlation.tcl > $(LOGS)/rc_extracted.log 2>&1 \
	  || { tail -n 20 $(LOGS)/rc_extracted.log; exit 1; }
	set -o pipefail; PHASE=estimated RC_TABLE=$(RC_TABLE) $(OPENROAD) flow/rc_correlation.tcl 2>&1 \
	  | tee $(LOGS)/rc_estimated.log | grep '^rc_correlation'

.PHONY: rc-correlation-faults
RC_FAULT = $(dir $(RC_TABLE))fault

# The check must fail on an estimate whose data-path wire capacitance is 25%
# high with the clock tree unchanged. It reads the path table that the last
# rc-correlation run wrote, so that extraction is not run again.
rc-correlation-faults:
	@test -s $(RC_TABLE) && test -s $(RESULTS)/5_1_grt.odb || { echo "rc-correlation-faults: FAIL missing path table or database"; exit 1; }
	@mkdir -p $(RC_FAULT) $(LOGS)
	! PHASE=estimated RC_TABLE=$(RC_TABLE) RC_FAULT=$(RC_FAULT) REPORTS=$(RC_FAULT) $(OPENROAD) tests/cases/rc_correlation_fault.tcl \
	  > $(LOGS)/rc_correlation_fault.log 2>&1
	grep -E '^rc_correlation: FAIL data-path delay, paths [0-9]+, missing 0,' $(LOGS)/rc_correlation_fault.log

# Per-layer and via RC fitted on the nets of the last build, for the platform
rc-fit: rc-correlation
	GRT_DB=$(RESULTS)/5_1_grt.odb PROBE_DIR=$(RC_PROBES) $(OPENROAD) flow/platform/rc_probe.tcl > $(LOGS)/rc_probe.log 2>&1 \
	  || { tail -n 20 $(LOGS)/rc_probe.log; exit 1; }
	python3 flow/platform/fit_rc.py --probes $(RC_PROBES) --extracted $(RC_TABLE).spef --liberty $(SLOW_LIB_FILES)

# Longest delay from scan_en and test_mode to the registers in shift mode, on
# a layout and sign-off's extracted parasitics
CONTROL_DB          ?= $(RESULTS)/7_3_eco.odb
CONTROL_PARASITICS  ?= $(SIGNOFF_OUT)/parasitics
CONTROL_REPORT      ?= $(REPORTS)/test_controls.txt

test-controls:
	@test -s $(CONTROL_DB) || { echo "test-controls: FAIL missing database $(CONTROL_DB)"; exit 1; }
	@mkdir -p $(LOGS) $(dir $(CONTROL_REPORT))
	set -o pipefail; CONTROL_DB=$(CONTROL_DB) CONTROL_PARASITICS=$(CONTROL_PARASITICS) CONTROL_REPORT=$(CONTROL_REPORT) \
	  $(OPENROAD) flow/test_controls.tcl 2>&1 | tee $(LOGS)/test_controls.log | grep '^test_controls'

# Flow and sign-off slack by stage and ECO round, for the run record
RUN ?= this run

run-table:
	python3 flow/run_table.py --reports $(REPORTS) --signoff $(SIGNOFF_OUT) --run "$(RUN)"

# ============================================================================
# Scan shift simulation
# ============================================================================

.PHONY: scan-sim scan-sim-faults

SCAN_DB  ?= $(RESULTS)/3_2_detail_place.odb
SCAN_SIM := $(OUT)/scan_sim

scan-sim:
	tests/scan_sim.sh --db $(SCAN_DB) --out $(SCAN_SIM) --core $(SCAN_CHAINS_CORE) --fabric $(SCAN_CHAINS_FABRIC)

# The shift must fail on a netlist with one link cut and on one with two
# chains crossed at equal depth
scan-sim-faults: scan-sim
	@mkdir -p $(SCAN_SIM)/faults
	python3 tests/cases/scan_faults.py --netlist $(SCAN_SIM)/woodruff_cem_scan.v --order $(SCAN_SIM)/chain_order.txt \
	  --cut $(SCAN_SIM)/faults/cut.v --swap $(SCAN_SIM)/faults/swap.v
	@for fault in cut swap; do \
	  ! tests/scan_sim.sh --netlist $(SCAN_SIM)/faults/$$fault.v --chains $(SCAN_SIM)/chains.txt \
	    --out $(SCAN_SIM)/faults/$$fault > $(SCAN_SIM)/faults/$$fault.log 2>&1 || { echo "scan-sim passed the $$fault netlist"; exit 1; }; \
	done
	grep -E '^scan_shift: chain 3 .* [1-9][0-9]* wrong' $(SCAN_SIM)/faults/cut.log
	test $$(grep -cE '^scan_shift: chain [12] .* [1-9][0-9]* wrong' $(SCAN_SIM)/faults/swap.log) -eq 2

# ============================================================================
# Four-state reset simulation
# ============================================================================

.PHONY: xcheck xcheck-faults

XCHECK         := $(OUT)/xcheck
XCHECK_NETLIST ?= $(RESULTS)/1_synth.v

# RTL, then the synthesized netlist with the kit's cell models
xcheck:
	status=0; \
	tests/xcheck.sh --design $(CHECK_DESIGN) --out $(XCHECK)/rtl || status=1; \
	tests/xcheck.sh --netlist $(XCHECK_NETLIST) --out $(XCHECK)/netlist || status=1; \
	exit $$status

# The check must fail on an RTL copy whose output valid has no reset
xcheck-faults:
	tests/cases/xcheck_unreset_valid.sh $(XCHECK)/faults
	! tests/xcheck.sh --design design.json --root $(XCHECK)/faults --out $(XCHECK)/faults > $(XCHECK)/faults/xcheck.log 2>&1
	grep -E '^xcheck: emu[01]_valid = ' $(XCHECK)/faults/xcheck.log

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF_OUT := $(OUT)/signoff/full
OWN_CHECKS  := scan-sim xcheck gate-check stage-margins rc-correlation rc-correlation-faults check-floorplan
RECORD      ?= 0
SIGNOFF_ARGS = $(if $(filter 1,$(RECORD)),--record)

ifneq ($(VARIANT),compact)

# ECO 1 on the released layout
include flow/eco1.mk

# Rebuilds release 1.0's layout to GDS through its ECO rounds, runs every own
# check on it, then the sign-off command, whose planted faults use what the own
# checks built. ECO 1 is then built on that layout and signed off in the same
# way, and the hand-off views of the current release are built from its database. Each
# part runs, and the target fails if any of them failed.
# The run is compared with runs/signoff.csv, and RECORD=1 writes that file
# from this run in its place.
.PHONY: release-signoff
# ECO 1's layout is built beside release 1.0's checks. Its make treats what
# release 1.0 and the resynthesis built as done, so that the two makes never
# write the same stamp.
ECO1_BESIDE := -o $(RESULTS)/7_3_eco.odb -o $(RESULTS)/7_3_eco.gds -o $(ECO1_RESULTS)/1_synth.v \
               -o $(PLATFORM_DIR)/settings.tcl -o $(ECO1_DESIGN)

release-signoff: $(RESULTS)/7_3_eco.gds $(ECO1_RESULTS)/1_synth.v
	@mkdir -p $(LOGS) $(ECO1_LOGS)
	status=0; \
	$(MAKE) --no-print-directory $(ECO1_BESIDE) $(ECO1_DB).gds > $(ECO1_LOGS)/layout.log 2>&1 & layout=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_DB=$(RESULTS)/7_3_eco.odb XCHECK_NETLIST=$(RESULTS)/7_3_eco.v \
	    CHECK_DB=$(RESULTS)/3_1_global_place.odb || { status=1; echo "signoff: $$check failed"; }; \
	done; \
	signoff run signoff/woodruff_cem.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log; \
	grep -qE '^SIGNOFF (PASS|OPEN)' $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory test-controls || { status=1; echo "signoff: test-controls failed"; }; \
	wait $$layout || { status=1; echo "signoff: ECO 1 layout failed"; tail -n 30 $(ECO1_LOGS)/layout.log; }; \
	grep -E '^(stage|eco1:|eco:)' $(ECO1_LOGS)/layout.log; \
	$(MAKE) --no-print-directory eco1-signoff || { status=1; echo "signoff: ECO 1 failed"; }; \
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO1_RESULTS) HANDOFF_STAGE=$(ECO1_STAGE) \
	  HANDOFF_CONFIG=signoff/woodruff_cem_eco1.toml || { status=1; echo "signoff: handoff failed"; }; \
	exit $$status

endif

# ============================================================================
# Datapath clock gating
# ============================================================================

.PHONY: gate-check

GATE_CHECK := $(OUT)/gate_check

# Counts the edges of each pipeline's gated datapath clock on the RTL, while
# frozen, idle and in one pass
gate-check:
	tests/clock_gate_check.sh --design $(CHECK_DESIGN) --out $(GATE_CHECK)

include flow/handoff.mk
include flow/compact.mk

# ============================================================================
# eco1.mk : ECO 1 sources, resynthesis and checks
# ============================================================================

# Release 1.0's sources stay as they are. ECO 1 is the patch set in eco/,
# applied in the order of eco/series to a copy under build/eco1/src.
ECO1         := $(PROJECT_ROOT)/build/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_RESULTS := $(ECO1)/results
ECO1_LOGS    := $(ECO1)/logs
ECO1_REPORTS := $(ECO1)/reports
ECO1_PATCHES := $(addprefix eco/,$(shell cat eco/series))
ECO1_DESIGN  := $(ECO1_SRC)/design.json

.PHONY: eco1-src eco1-synth

# ============================================================================
# Patched copy
# ============================================================================

eco1_src_INPUTS   = eco/series $(ECO1_PATCHES) design.json $(wildcard rtl/*.sv model/* tb/*.sv) flow/eco1/relocate.py
eco1_src_SETTINGS = $(ECO1_PATCHES)

eco1-src: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(STAMPS)/eco1_src.md5
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cp -r rtl model tb design.json $(ECO1_SRC).new/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC).new < $$patch || exit 1; done
	python3 flow/eco1/relocate.py --design $(ECO1_SRC).new/design.json --prefix build/eco1/src
	rm -rf $(ECO1_SRC)
	mv $(ECO1_SRC).new $(ECO1_SRC)

# ============================================================================
# Resynthesis
# ============================================================================

# The patched copy is synthesised with the released settings. The netlist is
# the reference of the equivalence proof and the source of the new cells.
ECO1_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")
ECO1_ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
                   WORK_HOME=$(ECO1)/orfs FLOW_VARIANT=base \
                   VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(ECO1_RTL_FILES))"
ECO1_ORFS_OUT  = $(ECO1)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

eco1_synth_INPUTS   = $(ECO1_DESIGN) $(wildcard $(ECO1_SRC)/rtl/*.sv) $(SDC_FILES) $(PLATFORM_DIR)/settings.tcl
eco1_synth_SETTINGS = $(synth_SETTINGS)

eco1-synth: $(ECO1_RESULTS)/1_synth.v

$(ECO1_RESULTS)/1_synth.v: $(ECO1_DESIGN) $(PLATFORM_DIR)/settings.tcl $(STAMPS)/eco1_synth.md5
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	$(ECO1_ORFS) clean_synth
	set -o pipefail; /usr/bin/time -f 'eco1 synth %e s' $(ECO1_ORFS) synth 2>&1 | tail -n 40
	cp $(ECO1_ORFS_OUT)/1_2_yosys.v $@
	cp $(ECO1)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(ECO1_REPORTS)/1_synth_stat.txt

# ============================================================================
# Own checks on the ECO's layout
# ============================================================================

# The layout rules are in eco1_layout.mk. The placement and tree stages do
# not run in the ECO, so their stage margins stay release 1.0's.
ECO1_STAGE       ?= 9_1_eco
ECO1_DB          := $(ECO1_RESULTS)/$(ECO1_STAGE)
ECO1_SIGNOFF_OUT := $(PROJECT_ROOT)/build/signoff/eco1
ECO1_OWN_CHECKS  := eco1-match-check eco1-scan-sim eco1-xcheck eco1-gate-check

.PHONY: eco1-scan-sim eco1-xcheck eco1-gate-check eco1-check-floorplan eco1-signoff eco1-ci

eco1-scan-sim:
	tests/scan_sim.sh --db $(ECO1_DB).odb --out $(ECO1)/scan_sim --core $(SCAN_CHAINS_CORE) --fabric $(SCAN_CHAINS_FABRIC)

eco1-xcheck: $(ECO1_DESIGN)
	status=0; \
	tests/xcheck.sh --design $(ECO1_DESIGN) --root $(PROJECT_ROOT) --out $(ECO1)/xcheck/rtl || status=1; \
	tests/xcheck.sh --netlist $(ECO1_DB).v --out $(ECO1)/xcheck/netlist || status=1; \
	exit $$status

eco1-gate-check: $(ECO1_DESIGN)
	tests/clock_gate_check.sh --design $(ECO1_DESIGN) --root $(PROJECT_ROOT) --out $(ECO1)/gate_check

# The floorplan check judges a placed database against the utilization target
# of global placement, so on the routed ECO it fails by design (55.7% against
# 52 +- 3). Pins, outline and placement are kept by sign-off's frozen check,
# and chain ends by the four-state check of the netlist.
eco1-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(ECO1_DB).odb LOGS=$(ECO1_LOGS)

# ============================================================================
# Sign-off of ECO 1
# ============================================================================

# The ECO's layout, its own checks, then the sign-off command on the ECO's
# configuration. Each part runs, and the target fails if any of them failed.
# ECO1_RECORD=1 records the ECO's figures while release 1.0's are compared.
ECO1_RECORD ?= $(RECORD)

eco1-signoff: $(ECO1_DB).gds
	@mkdir -p $(ECO1_LOGS)
	status=0; \
	for check in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check failed"; }; \
	done; \
	$(MAKE) --no-print-directory eco1-new-paths || { status=1; echo "signoff: eco1-new-paths failed"; }; \
	signoff run signoff/woodruff_cem_eco1.toml $(if $(filter 1,$(ECO1_RECORD)),--record) --out $(ECO1_SIGNOFF_OUT) 2>&1 | tee $(ECO1_LOGS)/signoff.log; \
	grep -qE '^SIGNOFF (PASS|OPEN)' $(ECO1_LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory test-controls CONTROL_DB=$(ECO1_DB).odb CONTROL_PARASITICS=$(ECO1_SIGNOFF_OUT)/parasitics \
	  CONTROL_REPORT=$(ECO1_REPORTS)/test_controls.txt LOGS=$(ECO1_LOGS) || { status=1; echo "signoff: test-controls failed"; }; \
	exit $$status

# Sign-off's function group on the patched RTL, and its clock gates
eco1-ci: $(ECO1_DESIGN)
	@mkdir -p $(CI_OUT)
	set -o pipefail; signoff run signoff/woodruff_cem_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff_eco1 2>&1 \
	  | tee $(CI_OUT)/signoff_eco1.log
	@grep -q '^SIGNOFF PARTIAL' $(CI_OUT)/signoff_eco1.log
	$(MAKE) --no-print-directory eco1-gate-check

# ============================================================================
# Extra DRC rule set
# ============================================================================

# Sign-off leaves the kit's extra rules out at a release of this size, so they
# are run once on the release layout as a record and bar nothing. The kit's
# runner also runs its main rules, which sign-off runs too.
DRC_EXTRA     := $(ECO1)/drc_extra
DRC_EXTRA_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: drc-extra
drc-extra: $(ECO1_DB).gds
	rm -rf $(DRC_EXTRA)
	mkdir -p $(DRC_EXTRA)
	set -o pipefail; /usr/bin/time -f 'drc-extra %e s %M kB' $(PYTHON_EXE) $(DRC_EXTRA_KIT) --path=$(ECO1_DB).gds \
	  --topcell=$(DESIGN_NAME) --no_density --density_thr=$(NUM_CORES) --run_dir=$(DRC_EXTRA) 2>&1 | tee $(DRC_EXTRA)/run.log

# ============================================================================
# Layout picture
# ============================================================================

ECO1_IMAGE ?= runs/woodruff_cem_eco1.png
IMAGE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

.PHONY: eco1-image
eco1-image:
	@mkdir -p $(ECO1)/image
	python3 flow/eco1/new_cells.py --start $(RESULTS)/7_3_eco.def --eco $(ECO1_DB).def \
	  --lef $(IMAGE_LEFS) --out $(ECO1)/image/marks.txt
	klayout -zz -r flow/layout_image.py -rd def_file=$(ECO1_DB).def -rd "lef_files=$(IMAGE_LEFS)" \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd marks=$(ECO1)/image/marks.txt -rd image=$(ECO1_IMAGE) > $(ECO1_LOGS)/image.log 2>&1
	@test -s $(ECO1_IMAGE)

include flow/eco1_layout.mk

# ============================================================================
# woodruff_cem_compact.toml : sign-off configuration of the compact derivative
# ============================================================================

include = ["signoff/woodruff_cem_compact.limits.toml", "signoff/woodruff_cem_compact.power.toml"]
design  = "build/eco1/src/design.json"

[vars]
stage = "7_3_eco"

# Release 1.2's function, synthesised from ECO 1's patched copy and laid out anew
[files]
synth = "build/compact/results/1_synth.v"
odb   = "build/compact/results/$stage.odb"
gds   = "build/compact/results/$stage.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/woodruff_cem_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/woodruff_cem_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/woodruff_cem_capture.sdc"]

# Test mode in shift mode, changed by the tester like the other test controls
[[timing.port]]
name      = ["test_mode"]
modes     = ["shift"]
input_pct = [0.0, 25.0]

# Core reset in capture mode, driven by the tester like the other test controls
[[timing.port]]
name      = ["rst_core_n"]
modes     = ["capture"]
input_pct = [0.0, 25.0]

# Memories

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so the chains are absent from the synthesised netlist"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_core.access_acknowledge", "u_host_core.overrun", "u_host_core.saturated", "u_host_fabric.access_request", "u_host_fabric.release_clear", "u_host_fabric.update_request", "u_sequencer.frozen"]
reason = "handshake and status levels, each through a two-stage cem_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["capture"]
reason = "in capture mode test_mode bypasses the core reset synchroniser, so the tester's reset reaches the core registers from the port; the tester drives it on clk_core, and its release is timed as recovery and removal from the port"

[[crossing]]
scheme = "reset"
from   = ["u_host_core.core_running"]
reason = "core running state, low from the core reset, clears the fabric's two-stage running synchroniser; in capture mode the core reset comes through the test bypass, and the crossing is the same; shift mode leaves scan_en free, so the path is live there too"

[[crossing]]
scheme = "qualified"
from   = ["u_host_core.access_read_data"]
to     = ["u_host_fabric.ahb_hrdata"]
reason = "read data held while the acknowledge is high, copied on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_host_fabric.holding_data", "u_host_fabric.holding_write", "u_host_fabric.holding_address"]
reason = "holding registers loaded before the request rises, captured in the core on the synchronised request edge"

# Structure

[[allow]]
what   = "constant_output"
names  = ["emu0_cavity[2]", "emu1_cavity[2]"]
reason = "the cavity index is 4P + c, so its top bit is the fixed pipeline number"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only HTRANS[1] is read"

# Layout decks

# The kit's antenna deck with a diffusion counted only from the layer that
# joins it, as make antenna-deck writes it (block specification, section 14.4)
[decks]
extra_rules = false
own = ["build/compact/antenna/antenna_strict.drc"]

# Planted faults

# The patched copy is built, so the bench fault is planted in it
[[fault]]
name  = "klystron_unqualified"
build = "patch -p1 -d build/eco1/src < eco/faults/klystron_unqualified.patch"
fails = "bench"

# A database given by a relative path matches no rule of the Makefile, so make
# rebuilds nothing in the copy. Each damaged file is written aside and moved
# over the built one, which replaces a linked file instead of writing through it.
[[fault]]
name    = "floorplan_faults"
build   = "mkdir -p build/compact/check_faults && make --no-print-directory tcl VARIANT=compact NUM_CORES=4 SCRIPT=tests/cases/check_floorplan_faults.tcl CHECK_DB=build/compact/results/3_1_global_place.odb FAULTY_DB=build/compact/check_faults/faulty.odb && mv build/compact/check_faults/faulty.odb build/compact/results/3_1_global_place.odb"
command = "make --no-print-directory check-floorplan VARIANT=compact NUM_CORES=4 CHECK_DB=build/compact/results/3_1_global_place.odb"
says    = "FAIL  scan_end"
needs   = ["build/compact/results/3_1_global_place.odb"]

[[fault]]
name    = "scan_cut_link"
build   = "python3 tests/cases/scan_faults.py --netlist build/compact/scan_sim/woodruff_cem_scan.v --order build/compact/scan_sim/chain_order.txt --cut build/compact/scan_sim/cut.v --swap build/compact/scan_sim/swap.v && mv build/compact/scan_sim/cut.v build/compact/scan_sim/woodruff_cem_scan.v"
command = "tests/scan_sim.sh --netlist build/compact/scan_sim/woodruff_cem_scan.v --chains build/compact/scan_sim/chains.txt --out build/compact/scan_sim/planted"
says    = "scan_shift: FAIL, 1 of 8 chains"
needs   = ["build/compact/scan_sim/woodruff_cem_scan.v"]

[[fault]]
name    = "scan_crossed_chains"
build   = "python3 tests/cases/scan_faults.py --netlist build/compact/scan_sim/woodruff_cem_scan.v --order build/compact/scan_sim/chain_order.txt --cut build/compact/scan_sim/cut.v --swap build/compact/scan_sim/swap.v && mv build/compact/scan_sim/swap.v build/compact/scan_sim/woodruff_cem_scan.v"
command = "tests/scan_sim.sh --netlist build/compact/scan_sim/woodruff_cem_scan.v --chains build/compact/scan_sim/chains.txt --out build/compact/scan_sim/planted"
says    = "scan_shift: FAIL, 2 of 8 chains"
needs   = ["build/compact/scan_sim/woodruff_cem_scan.v"]

[[fault]]
name    = "xcheck_unreset_valid"
build   = "tests/cases/xcheck_unreset_valid.sh build/compact/xcheck/faults build/eco1/src/rtl && cp build/compact/xcheck/faults/rtl/cem_pipeline.sv build/eco1/src/rtl/cem_pipeline.sv"
command = "tests/xcheck.sh --design build/eco1/src/design.json --root . --out build/compact/xcheck/planted"
says    = "xcheck: emu0_valid ="

[[fault]]
name    = "datapath_gate_open"
build   = "patch -p1 -d build/eco1/src < tests/cases/faults/datapath_gate_open.patch"
command = "make --no-print-directory gate-check VARIANT=compact"
says    = "gate_check: pipeline 0 datapath clock runs frozen after reset"

# The capture removal that the flow repairs, read by the stage-margin check
[[fault]]
name    = "capture_removal_short"
build   = "sed -i -E 's/ [0-9.]+ ns$/ -0.010 ns/' build/compact/reports/7_3_eco_capture_removal.txt"
command = "make --no-print-directory stage-margins VARIANT=compact"
says    = "capture removal  -0.010 ns"
needs   = ["build/compact/reports/7_3_eco_capture_removal.txt"]

# ============================================================================
# woodruff_cem.toml : sign-off configuration of the flat block
# ============================================================================

include = ["signoff/woodruff_cem.limits.toml", "signoff/woodruff_cem.power.toml"]
design  = "design.json"

[vars]
stage = "7_3_eco"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/$stage.odb"
gds   = "build/flow/results/$stage.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/woodruff_cem_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/woodruff_cem_shift.sdc"]

# Test mode in shift mode, changed by the tester like the other test controls
[[timing.port]]
name      = ["test_mode"]
modes     = ["shift"]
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
from   = ["u_host_core.access_acknowledge", "u_host_core.overrun", "u_host_fabric.access_request", "u_host_fabric.release_clear", "u_host_fabric.update_request", "u_sequencer.frozen"]
reason = "handshake and status levels, each through a two-stage cem_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_host_core.core_running"]
reason = "core running state, low from the core reset, clears the fabric's two-stage running synchroniser; shift mode leaves scan_en free, so the path is live there too"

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

[decks]
extra_rules = false

# Planted faults

[[fault]]
name  = "stale_reflected_wave"
patch = "tests/cases/faults/stale_reflected_wave.patch"
fails = "bench"

[[fault]]
name  = "lost_clear"
patch = "tests/cases/faults/lost_clear.patch"
fails = "bench"

[[fault]]
name  = "probe_before_update"
patch = "tests/cases/faults/probe_before_update.patch"
fails = "bench"

# A database given by a relative path matches no rule of the Makefile, so make
# rebuilds nothing in the copy. Each damaged file is written aside and moved
# over the built one, which replaces a linked file instead of writing through it.
[[fault]]
name    = "floorplan_faults"
build   = "mkdir -p build/flow/check_faults && make --no-print-directory tcl NUM_CORES=4 SCRIPT=tests/cases/check_floorplan_faults.tcl CHECK_DB=build/flow/results/3_1_global_place.odb FAULTY_DB=build/flow/check_faults/faulty.odb && mv build/flow/check_faults/faulty.odb build/flow/results/3_1_global_place.odb"
command = "make --no-print-directory check-floorplan NUM_CORES=4 CHECK_DB=build/flow/results/3_1_global_place.odb"
says    = "FAIL  scan_end"
needs   = ["build/flow/results/3_1_global_place.odb"]

[[fault]]
name    = "scan_cut_link"
build   = "python3 tests/cases/scan_faults.py --netlist build/scan_sim/woodruff_cem_scan.v --order build/scan_sim/chain_order.txt --cut build/scan_sim/cut.v --swap build/scan_sim/swap.v && mv build/scan_sim/cut.v build/scan_sim/woodruff_cem_scan.v"
command = "tests/scan_sim.sh --netlist build/scan_sim/woodruff_cem_scan.v --chains build/scan_sim/chains.txt --out build/scan_sim/planted"
says    = "scan_shift: FAIL, 1 of 8 chains"
needs   = ["build/scan_sim/woodruff_cem_scan.v"]

[[fault]]
name    = "scan_crossed_chains"
build   = "python3 tests/cases/scan_faults.py --netlist build/scan_sim/woodruff_cem_scan.v --order build/scan_sim/chain_order.txt --cut build/scan_sim/cut.v --swap build/scan_sim/swap.v && mv build/scan_sim/swap.v build/scan_sim/woodruff_cem_scan.v"
command = "tests/scan_sim.sh --netlist build/scan_sim/woodruff_cem_scan.v --chains build/scan_sim/chains.txt --out build/scan_sim/planted"
says    = "scan_shift: FAIL, 2 of 8 chains"
needs   = ["build/scan_sim/woodruff_cem_scan.v"]

[[fault]]
name    = "xcheck_unreset_valid"
build   = "tests/cases/xcheck_unreset_valid.sh build/xcheck/faults && cp build/xcheck/faults/rtl/cem_pipeline.sv rtl/cem_pipeline.sv"
command = "tests/xcheck.sh --design design.json --out build/xcheck/planted"
says    = "xcheck: emu0_valid ="

[[fault]]
name    = "datapath_gate_open"
patch   = "tests/cases/faults/datapath_gate_open.patch"
command = "make --no-print-directory gate-check"
says    = "gate_check: pipeline 0 datapath clock runs frozen after reset"

# ============================================================================
# woodruff_cem_eco1.toml : sign-off configuration of ECO 1, releases 1.1 and 1.2
# ============================================================================

include = ["signoff/woodruff_cem_eco1.limits.toml", "signoff/woodruff_cem.power.toml"]
design  = "build/eco1/src/design.json"

[vars]
stage = "9_1_eco"

# The equivalence proof compares the ECO netlist with the patched RTL resynthesised
[files]
synth = "build/eco1/results/1_synth.v"
odb   = "build/eco1/results/$stage.odb"
gds   = "build/eco1/results/$stage.gds"

# Released layout

[frozen]
start  = "build/flow/results/7_3_eco.odb"
keep   = ["pins", "pin_order", "outline", "placement"]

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

[decks]
extra_rules = false

# Goals of the change

[[goal]]
figure = "cells_added"              # twice the estimate of 100 cells in the block specification
max    = 200

[[goal]]
figure = "cells_moved"
max    = 0

# Planted faults

# The patched copy is built, so the fault is planted in it
[[fault]]
name  = "klystron_unqualified"
build = "patch -p1 -d build/eco1/src < eco/faults/klystron_unqualified.patch"
fails = "bench"

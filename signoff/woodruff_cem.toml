# ============================================================================
# woodruff_cem.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/woodruff_cem.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/woodruff_cem_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/woodruff_cem_shift.sdc"]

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

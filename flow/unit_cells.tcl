# ============================================================================
# unit_cells.tcl : cell count per unit, hierarchy kept
# ============================================================================

# Run as: yosys -c flow/unit_cells.tcl, with SLOW_LIB, SRAM_LIBS and
# RTL_FILES set. The library and period are the flow's, but nothing is
# flattened, so each unit's count can be read against the planned sizes.
yosys -import

foreach lib $::env(SRAM_LIBS) {
  read_liberty -lib $lib
}
read_liberty -lib $::env(SLOW_LIB)
read_slang --top woodruff_cem --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -top woodruff_cem
synth -top woodruff_cem
dfflibmap -liberty $::env(SLOW_LIB)
abc -liberty $::env(SLOW_LIB) -D 8695
opt_clean
tee -o $::env(REPORT) stat -liberty $::env(SLOW_LIB)

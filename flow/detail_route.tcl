# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
set ::clock_tree_built 1
load_design $results/5_1_grt.odb
source $platform_fastroute

# Pinned, so that runs compare whatever the machine offers
set_thread_count 8

# Antenna repair legalizes every cell, so the SRAM loads are held beside
# their diodes
set held [expr {$::env(MACRO_DIODES) ? [lock_loads] : {}}]
route_with_antennas 5_2_route 2
unlock_loads $held

finish_stage 5_2_route

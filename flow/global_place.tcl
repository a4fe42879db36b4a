# ============================================================================
# global_place.tcl : global placement, scan chains and repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
load_design $results/2_2_pdn.odb
source $platform_fastroute

# ============================================================================
# Global placement
# ============================================================================

global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch $::env(SCAN_CHAINS_CORE) $::env(SCAN_CHAINS_FABRIC)

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design -max_utilization $::env(MAX_UTILIZATION_REPAIR)

set margins $::env(SETUP_MARGIN_PLACE)
repair_setup_with_margins $margins -max_utilization $::env(MAX_UTILIZATION_REPAIR) -repair_tns 100
estimate_parasitics -placement

report_stage 3_1_global_place $margins
finish_stage 3_1_global_place

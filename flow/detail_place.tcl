# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
load_design $results/3_1_global_place.odb

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_detail_place $::env(SETUP_MARGIN_PLACE)
finish_stage 3_2_detail_place

# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
load_design $results/3_1_global_place.odb

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# Legalization moves cells off their global places, so the stage margins are
# repaired again and the changed cells legalized
set margins $::env(SETUP_MARGIN_PLACE)
estimate_parasitics -placement
repair_setup_with_margins $margins -max_utilization $::env(MAX_UTILIZATION_REPAIR) -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_detail_place $margins
finish_stage 3_2_detail_place

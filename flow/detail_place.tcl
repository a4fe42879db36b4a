# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
load_design $results/3_1_global_place.odb

set_placement_padding -global {*}[cell_padding]
detailed_placement
optimize_mirroring

# Legalization moves cells off their global places, so the stage margins are
# repaired again and the changed cells legalized. The repair aims 30 ps above
# each margin, because the second legalization cost 9 ps at 8 threads.
set margins $::env(SETUP_MARGIN_PLACE)
set repair_margins [dict map {clock margin} $margins {expr {$margin + 0.030}}]
estimate_parasitics -placement
repair_setup_with_margins $repair_margins -max_utilization $::env(MAX_UTILIZATION_REPAIR) -repair_tns 100
detailed_placement
if {$::env(MACRO_DIODES)} {
  legalize_load_diodes 3_2_detail_place
}
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_detail_place $margins
finish_stage 3_2_detail_place

# ============================================================================
# timing_model.tcl : Liberty view of the block at one corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl

# Only this corner's libraries are loaded. With several corners in one
# session the fast view takes the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set ::env(CORNERS) $corner
load_views
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_OUT)

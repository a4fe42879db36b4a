# ============================================================================
# fill.tcl : filler cells on the routed ECO database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl

load_design $results/8_4_route.odb

filler_placement $platform_fill_cells
check_placement -verbose

finish_stage 8_5_fill
write_def $results/8_5_fill.def
write_verilog -remove_cells $platform_fill_cells $results/8_5_fill.v

# ============================================================================
# final.tcl : fill, final views and extracted timing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/report_corners.tcl
set ::clock_tree_built 1
load_design $results/5_2_route.odb

# Plain fill only, since decap cells break M1.b
filler_placement $platform_fill_cells
check_placement -verbose

finish_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells $platform_fill_cells $results/6_final.v

# ============================================================================
# Extracted timing
# ============================================================================

# Extraction drops the router's patches, so it runs after the views are written
# With two timing corners defined the extraction reaches neither of them
# until it is read back as SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_parasitic_annotation
report_stage 6_final $::env(SETUP_MARGIN_CTS)
report_corners 6_final

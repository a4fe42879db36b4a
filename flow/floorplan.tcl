# ============================================================================
# floorplan.tcl : outline, scan flops, SRAMs and pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
load_design $results/1_synth.v

# ============================================================================
# Outline
# ============================================================================

# Core on whole sites and rows, with the margin on the routing grid
set site [[lindex [[ord::get_db] getLibs] 0] findSite $platform_site]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {ceil($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

initialize_floorplan -site $platform_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform_tracks
source $platform_fastroute

# ============================================================================
# Netlist clean-up
# ============================================================================

# One tie cell per load, before buffers are removed
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[join $platform_tie_low /]] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[join $platform_tie_high /]] 0]

# Synthesis buffers go, placement-aware repair puts back what is needed
remove_buffers

# ============================================================================
# Scan flops
# ============================================================================

# Swapped before the grid is built, where scan_replace fails on this kit
scan_swap

# ============================================================================
# SRAMs and pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/macros.tcl
source $::env(PROJECT_ROOT)/flow/pins.tcl
if {$::env(MACRO_DIODES)} {
  place_input_diodes
}

report_stage 2_1_floorplan {}
finish_stage 2_1_floorplan

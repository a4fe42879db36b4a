# ============================================================================
# congestion_map.tcl : routing heat map and SRAM outlines
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
load_views
read_db $::env(CONGESTION_DB)

set map_dir $::env(CONGESTION_DIR)

# ============================================================================
# Heat map
# ============================================================================

# The database holds no congestion data, so the router runs again with the
# stage's settings. Heat maps are filled only in a GUI session.
source $platform_fastroute
global_route -congestion_iterations 50
gui::dump_heatmap Routing $map_dir/routing.csv

# ============================================================================
# SRAM outlines
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $map_dir/srams.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $out
puts "congestion_map: heat map and SRAM outlines in $map_dir"

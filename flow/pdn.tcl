# ============================================================================
# pdn.tcl : power grid with SRAM straps
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
load_design $results/2_1_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground

# Metal1 rails and TopMetal1 straps, the block's supply pins
source $platform_pdn

# ============================================================================
# SRAM grid
# ============================================================================

# Metal5 straps across the SRAMs' upright Metal4 supply pins, joined to the
# TopMetal1 straps above. The pitch stays under the shortest VDDARRAY! pin
# (19 um on the 64x64), so that every such pin is crossed.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $srams} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

report_stage 2_2_pdn {}
finish_stage 2_2_pdn

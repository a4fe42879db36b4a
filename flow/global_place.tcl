# ============================================================================
# global_place.tcl : global placement, scan chains and repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
source $::env(PROJECT_ROOT)/flow/spares.tcl
load_design $results/2_2_pdn.odb
source $platform_fastroute

# ============================================================================
# Global placement
# ============================================================================

lassign $::env(PLACE_PADDING) pad_left pad_right
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left $pad_left -pad_right $pad_right

# ============================================================================
# SRAM capture registers
# ============================================================================

# A register that captures an SRAM output was placed between the pin and its
# loads, up to 400 um away, and the output then broke its load limit. Each
# goes beside its pin, just outside the halo, and drives the distance itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(($::env(MACRO_HALO) + 2) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set register [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] found x y
    set to_edge [dict create \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    switch [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0] {
      south { set y [expr {[$box yMin] - $halo - [[$register getMaster] getHeight]}] }
      north { set y [expr {[$box yMax] + $halo}] }
      west  { set x [expr {[$box xMin] - $halo - [[$register getMaster] getWidth]}] }
      east  { set x [expr {[$box xMax] + $halo}] }
    }
    $register setLocation $x $y
    incr moved
  }
}
puts "global_place: $moved SRAM capture registers beside their pins"

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch $::env(SCAN_CHAINS_CORE) $::env(SCAN_CHAINS_FABRIC)

# ============================================================================
# Spare cells
# ============================================================================

create_spare_islands

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION_REPAIR)

set margins $::env(SETUP_MARGIN_PLACE)
repair_setup_with_margins $margins -max_utilization $::env(MAX_UTILIZATION_REPAIR) -repair_tns 100
estimate_parasitics -placement

report_stage 3_1_global_place $margins
finish_stage 3_1_global_place

# ============================================================================
# global_route.tcl : global routing and antenna repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/report_corners.tcl
source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
set ::clock_tree_built 1
set capture_hold [expr {$::env(CAPTURE_HOLD_MARGIN) > 0}]
load_design $results/4_1_cts.odb

# Metal2 to Metal5, with the capacity withheld mostly on Metal2
source $platform_fastroute

# ============================================================================
# Global routing
# ============================================================================

# Without -allow_congestion an overflow stops the stage here
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 5_1_grt_before_repair

# ============================================================================
# Repair
# ============================================================================

# The routed wires show slew and load limits broken on long nets, setup paths
# that placement estimates read short, and hold misses that they hid, mostly at
# SRAM inputs, whose hold time reaches 1 ns at the slow corner. With the fitted
# wire RC and the corners' spread, this estimate of data-path delay reads about
# 2% from extraction on average, so setup is repaired here to a margin of its
# own.
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION_REPAIR)
repair_setup_with_margins $::env(SETUP_MARGIN_GRT) -max_utilization $::env(MAX_UTILIZATION_REPAIR)
unset_dont_use $platform_hold_buffers
repair_scan_hold 5_1_grt $::env(HOLD_SLACK_MARGIN) sg13g2_dlygate4sd1_1 4

# Extracted, the SRAMs were clocked up to 0.45 ns later against their launching
# registers than these estimates show. Their clock pins get 0.6 ns of hold
# uncertainty for this repair alone, which their inputs' setup slack allows.
# A pin uncertainty also replaces the clock's for setup. The pins therefore
# carry their clock's setup uncertainty plus its stage margin, or the SRAM
# inputs would be repaired with neither.
set sram_clocks [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
foreach pin $sram_clocks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "global_route: [get_full_name $pin] is reached by [llength $clocks] clocks, not one"
  }
  set clock [get_name $clocks]
  set uncertainty [expr {[setup_uncertainty $clock] + [dict get $::env(SETUP_MARGIN_GRT) $clock]}]
  set_clock_uncertainty -setup $uncertainty $pin
}
set_clock_uncertainty -hold 0.65 $sram_clocks
repair_setup_with_margins $::env(SETUP_MARGIN_GRT) -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION_REPAIR)
unset_clock_uncertainty -setup -hold $sram_clocks

# SRAM input setup, with the stage margin
set sram_worst ""
foreach path [find_timing_paths -to [get_cells *u_macro] -path_delay max -sort_by_slack -group_path_count 1] {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [expr {[get_property $path slack] - [dict get $::env(SETUP_MARGIN_GRT) $clock]}]
  if {$sram_worst eq "" || $slack < $sram_worst} {
    set sram_worst $slack
    set sram_pin [get_full_name [get_property $path endpoint]]
  }
}
if {$sram_worst eq ""} {
  error "global_route: no setup path ends at an SRAM"
}
puts [format "sram_inputs: worst setup %.3f ns at %s" $sram_worst $sram_pin]

set_dont_use $platform_dont_use
if {$capture_hold} {
  repair_capture_hold 5_1_grt $::env(CAPTURE_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN) \
    -max_utilization $::env(MAX_UTILIZATION_REPAIR)
}
# The SRAM inputs' diodes follow their nets as repaired, the SRAM loads stay
# beside their diodes, and loads on new nets get diodes
if {$::env(MACRO_DIODES)} {
  connect_input_diodes
}
set_placement_padding -global {*}[cell_padding]
set held [expr {$::env(MACRO_DIODES) ? [lock_loads] : {}}]
detailed_placement
unlock_loads $held
if {$::env(MACRO_DIODES)} {
  legalize_load_diodes 5_1_grt
}
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt

estimate_parasitics -global_routing
set margins $::env(SETUP_MARGIN_GRT)
report_stage 5_1_grt $margins
report_corners 5_1_grt

# ============================================================================
# Antennas
# ============================================================================

# Antenna repair legalizes every cell, so the SRAM loads are held beside
# their diodes. It places its own diodes beside a locked cell without that
# cell's padding, which abutting cells do not need, so the placement is
# checked without padding, as after an ECO round.
set held [expr {$::env(MACRO_DIODES) ? [lock_loads] : {}}]
repair_antennas sg13g2_antennanp -iterations 5
unlock_loads $held
if {$::env(MACRO_DIODES)} {
  set_placement_padding -global -left 0 -right 0
}
check_placement -verbose
check_antennas -report_file $reports/5_1_grt_antennas.txt

finish_stage 5_1_grt

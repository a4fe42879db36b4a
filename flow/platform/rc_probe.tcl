# ============================================================================
# rc_probe.tcl : estimate's own wire length and cuts per net
# ============================================================================

# Each probe table gives one layer 1 fF/um and its lower cut 1 kohm, and every
# other layer and cut next to nothing, so the estimate's SPEF holds each net's
# length on that layer as capacitance and its cut count as resistance. The pin
# connections the estimate adds land on the lowest routing layer, so Metal2's
# length includes them. Metal1 carries no wire in the estimate.

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1

load_views
read_db $::env(GRT_DB)
source $platform_rc
read_sdc $::env(PROJECT_ROOT)/constraints/woodruff_cem_func.sdc
source $platform_fastroute
global_route -congestion_iterations 50

set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts   {Via1 Via2 Via3 Via4}
file mkdir $::env(PROBE_DIR)

foreach probe {Metal2 Metal3 Metal4 Metal5} cut $cuts {
  foreach layer $layers {
    set capacitance [expr {$layer eq $probe ? 1.0e-3 : 1.0e-12}]
    set_layer_rc -layer $layer -resistance 1.0e-12 -capacitance $capacitance
  }
  foreach via $cuts {
    set_layer_rc -via $via -resistance [expr {$via eq $cut ? 1.0 : 1.0e-12}]
  }
  estimate_parasitics -global_routing -spef_file $::env(PROBE_DIR)/probe_$probe.spef
}

# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_design $results/5_1_grt.odb
source $platform_fastroute

# Pinned, so that runs compare whatever the machine offers
set_thread_count 8

set route_args [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the ratio again, so repair and route up to twice
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_2_route_antennas.txt

finish_stage 5_2_route

# ============================================================================
# rc_correlation.tcl : global-route delay estimate against extraction
# ============================================================================

# Run twice. PHASE=extracted times the routed database with extracted
# parasitics and writes its 500 worst setup paths. PHASE=estimated times the
# same start and end points on the global-routed database with the global-route
# estimate, compares the arrival times, and fails outside 3% mean or 10%
# worst error, or when a path cannot be found.

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
set table     $::env(RC_TABLE)
set path_count 500

proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports $name]
}

# Arrival at the endpoint, clock network included, because a path that starts
# at an SRAM output has almost no data delay of its own to compare
proc path_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

load_views
if {$::env(PHASE) eq "extracted"} {
  read_db $::env(ROUTED_DB)
} else {
  read_db $results/5_1_grt.odb
}
source $platform_rc
read_sdc $::env(PROJECT_ROOT)/constraints/woodruff_cem_func.sdc

# ============================================================================
# Extracted timing of the routed database
# ============================================================================

if {$::env(PHASE) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # With two timing corners defined the extraction reaches neither of them,
  # and the paths were timed without wires, until it is read back as SPEF
  write_spef $::env(RC_TABLE).spef
  read_spef $::env(RC_TABLE).spef
  report_parasitic_annotation
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack \
      -group_path_count $path_count -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] $path]
  }
  set out [open $table w]
  foreach entry [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]] {
    set path [lindex $entry 1]
    puts $out [format "%s %s %.4f" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [path_arrival $path]]
  }
  close $out
  puts "rc_correlation: [llength $ends] paths timed, $path_count worst written"
  exit 0
}

# ============================================================================
# Global-route estimate of the same paths
# ============================================================================

source $platform_fastroute
global_route -congestion_iterations 50
estimate_parasitics -global_routing

set report [open $reports/rc_correlation.txt w]
set count 0
set missing 0
set total 0.0
set worst 0.0
set worst_path ""
set in [open $table]
while {[gets $in line] >= 0} {
  lassign $line start end extracted
  set paths [find_timing_paths -path_delay max -corner slow -from [pin_or_port $start] -to [pin_or_port $end]]
  if {![llength $paths]} {
    incr missing
    puts $report "missing $start $end"
    continue
  }
  set estimated [path_arrival [lindex $paths 0]]
  set error [expr {100.0 * ($estimated - $extracted) / $extracted}]
  puts $report [format "%8.4f %8.4f %7.2f %s %s" $extracted $estimated $error $start $end]
  set total [expr {$total + abs($error)}]
  if {abs($error) > abs($worst)} {
    set worst $error
    set worst_path "$start -> $end"
  }
  incr count
}
close $in

if {$count == 0} {
  puts "rc_correlation: FAIL no path compared"
  exit 1
}
set mean [expr {$total / $count}]
set summary [format "paths %d, missing %d, mean error %.2f%%, worst %.2f%% (%s)" $count $missing $mean $worst $worst_path]
puts $report $summary
close $report
if {$missing > 0 || $mean > 3.0 || abs($worst) > 10.0} {
  puts "rc_correlation: FAIL $summary"
  exit 1
}
puts "rc_correlation: PASS $summary"

# ============================================================================
# report_corners.tcl : slack by clock and corner, tree latency
# ============================================================================

proc worst_slack {clock corner delay} {
  set paths [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
    -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc total_negative_slack {clock corner delay} {
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
      -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

proc format_slack {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# Setup and hold of every clock at every corner, then the trees
proc report_corners {stage} {
  global reports
  set out [open $reports/${stage}_corners.txt w]
  puts $out [format "%-12s %-6s %10s %10s %10s %10s" clock corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach clock {clk_core clk_fabric} {
    foreach corner $::env(CORNERS) {
      puts $out [format "%-12s %-6s %10s %10.3f %10s %10.3f" $clock $corner \
        [format_slack [worst_slack $clock $corner max]] [total_negative_slack $clock $corner max] \
        [format_slack [worst_slack $clock $corner min]] [total_negative_slack $clock $corner min]]
    }
  }
  close $out
  puts [exec cat $reports/${stage}_corners.txt]

  foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -include_internal_latency -digits 3 \
      > $reports/${stage}_latency_$corner.txt
    puts "clock latency at $corner"
    puts [exec cat $reports/${stage}_latency_$corner.txt]
  }
}

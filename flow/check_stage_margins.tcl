# ============================================================================
# check_stage_margins.tcl : setup margins per clock after each stage
# ============================================================================

# Run with tclsh, REPORTS set. Reads the stage reports of the run and fails
# when a clock's worst setup slack is under its stage margin, or when a report
# or a clock's line is missing.
set margins {
  3_2_detail_place {clk_core 0.870 clk_fabric 2.0}
  4_1_cts          {clk_core 0.435 clk_fabric 1.0}
}

set failed 0
dict for {stage clocks} $margins {
  set file [file join $::env(REPORTS) $stage.txt]
  if {![file readable $file]} {
    puts "FAIL  $stage  no report $file"
    incr failed
    continue
  }
  set fd [open $file]
  set text [read $fd]
  close $fd
  dict for {clock margin} $clocks {
    if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)" $text -> worst]} {
      puts "FAIL  $stage  $clock has no line in $file"
      incr failed
      continue
    }
    set verdict [expr {$worst >= $margin ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%-5s %-18s %-11s slack %7.3f ns, margin %5.3f ns" $verdict $stage $clock $worst $margin]
  }
}
puts "check_stage_margins: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]

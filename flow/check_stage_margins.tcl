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

proc read_report {stage file} {
  if {![file readable $file]} {
    puts "FAIL  $stage  no report $file"
    incr ::failed
    return ""
  }
  set fd [open $file]
  set text [read $fd]
  close $fd
  return $text
}

dict for {stage clocks} $margins {
  set file [file join $::env(REPORTS) $stage.txt]
  set text [read_report $stage $file]
  if {$text eq ""} continue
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

# Capture removal at the core reset synchroniser, where the flow repairs it
if {$::env(CAPTURE_HOLD_MARGIN) > 0} {
  foreach stage $::env(CAPTURE_STAGES) {
    set file [file join $::env(REPORTS) ${stage}_capture_removal.txt]
    set text [read_report $stage $file]
    if {$text eq ""} continue
    set lines [regexp -all -inline -line {^capture removal (\S+) (\S+) ns$} $text]
    if {[llength $lines] != 6} {
      puts "FAIL  $stage  [expr {[llength $lines] / 3}] capture removal lines in $file, expected 2"
      incr failed
      continue
    }
    foreach {line pin slack} $lines {
      set verdict [expr {[string is double -strict $slack] && $slack >= 0 ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failed
      }
      puts [format "%-5s %-18s capture removal %7s ns at %s" $verdict $stage $slack $pin]
    }
    if {[regexp -line {^Startpoint: (.*)$} $text -> from] && [regexp -line {^Endpoint: (.*)$} $text -> to]} {
      puts "      $stage  path from $from to $to"
    }
    # Data path of the first report, from the port to the stage
    set data 0
    foreach line [split $text "\n"] {
      if {[string match "*input external delay*" $line]} {
        set data 1
      } elseif {[string match "*data arrival time*" $line]} {
        break
      } elseif {$data} {
        puts "      $line"
      }
    }
  }
}

puts "check_stage_margins: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]

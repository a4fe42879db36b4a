# ============================================================================
# report.tcl : stage reports by clock
# ============================================================================

# Worst and total negative setup slack of one clock's endpoints, and the count
# of endpoints under the stage margin
proc clock_setup_slack {clock margin} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -sort_by_slack \
    -group_path_count 1] 0] slack]
  set total 0.0
  set short 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr short
  }
  return [list $worst $total $short]
}

proc report_stage {stage margins} {
  global reports
  set out [open $reports/$stage.txt w]
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![string match "sg13g2_fill*" [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts $out [format "%-28s %s" stage $stage]
  puts $out [format "%-28s %d" "standard cells" $cells]
  puts $out [format "%-28s %.0f" "standard cell area (um2)" $area]
  puts $out [format "%-28s %.0f" "macro area (um2)" $macro_area]
  puts $out [format "%-28s %.1f" "utilization (%)" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  puts $out ""
  puts $out [format "%-12s %10s %10s %10s %10s" clock margin wns tns "under margin"]
  dict for {clock margin} $margins {
    lassign [clock_setup_slack $clock $margin] worst total short
    puts $out [format "%-12s %10.3f %10.3f %10.3f %10d" $clock $margin $worst $total $short]
  }
  close $out
  puts [exec cat $reports/$stage.txt]
}

# ============================================================================
# Repair with stage margins
# ============================================================================

# Setup or hold uncertainty of a clock, in the mode of the command scene
proc clock_uncertainty {kind clock} {
  close [file tempfile file .sdc]
  write_sdc -no_timestamp $file
  set text [exec cat $file]
  file delete $file
  set pattern {^set_clock_uncertainty -KIND (\S+) (?:\[get_clocks \{)?CLOCK(?:\}\])?\s*$}
  set pattern [string map [list KIND $kind CLOCK $clock] $pattern]
  if {![regexp -line $pattern $text -> value]} {
    error "no $kind uncertainty on $clock"
  }
  return $value
}

proc setup_uncertainty {clock} {
  return [clock_uncertainty setup $clock]
}

# Each clock's stage margin is added to its setup uncertainty while timing is
# repaired, so that one repair run meets a different margin on each clock
proc repair_setup_with_margins {margins args} {
  set saved {}
  dict for {clock margin} $margins {
    set base [setup_uncertainty $clock]
    dict set saved $clock $base
    set_clock_uncertainty -setup [expr {$base + $margin}] [get_clocks $clock]
  }
  repair_timing -setup {*}$args
  dict for {clock base} $saved {
    set_clock_uncertainty -setup $base [get_clocks $clock]
  }
}

# ============================================================================
# Hold on scan paths
# ============================================================================

# A register's output feeds its logic and the next scan input on one net, and
# hold repair put its delay cells at the driver, on the functional path too:
# four of them, 2.6 ns, stood on a setup path after global routing. Scan inputs
# short of hold get a delay cell at the pin instead, one more a round.
proc repair_scan_hold {stage margin cell rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach pin [get_pins -quiet */SCD] {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $margin} {
        lappend pins $pin
      }
    }
    puts "repair_scan_hold: round $round, [llength $pins] scan inputs under $margin ns"
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set name scan_hold_${stage}_$index
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name $name \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr index
    }
  }
  return $index
}

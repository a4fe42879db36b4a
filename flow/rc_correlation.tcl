# ============================================================================
# rc_correlation.tcl : global-route delay estimate against extraction
# ============================================================================

# Run twice. PHASE=extracted times the routed database with extracted
# parasitics and writes its 500 worst setup paths. PHASE=estimated times the
# same start and end points on the global-routed database with the global-route
# estimate, compares the data-path delays, and fails outside 3% mean or 10%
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

# The points of a path begin at the register or SRAM output, so the launching
# clock pin is taken from the path's full pin list, which runs from the endpoint
# back to the clock source. Of its two arrivals, the one whose tag holds the
# launch's scene, clock and clock edge is used. An input port path has no pin
# above the port and starts there, after its input delay.
proc launch_pin {path} {
  set start [[lindex [get_property $path points] 0] pin]
  set pins [[$path path] pins]
  set index [lsearch -exact $pins $start]
  if {$index < 0} {
    error "startpoint [get_full_name $start] not on its own path"
  }
  return [lindex $pins [expr {$index + 1}]]
}

proc path_kind {path} {
  set clock_pin [launch_pin $path]
  if {$clock_pin eq ""} {
    return port
  }
  if {[get_property [get_cells -of_objects $clock_pin] is_memory]} {
    return sram
  }
  return register
}

proc data_path_delay {path} {
  set points [get_property $path points]
  set start [lindex $points 0]
  set launch [$start arrival]
  set clock_pin [launch_pin $path]
  if {$clock_pin ne ""} {
    set key [lmap index {1 3 4} {lindex [$start tag] $index}]
    set vertex [lindex [$clock_pin vertices] 0]
    set launch ""
    foreach transition {rise fall} {
      set clock_path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
      if {[lmap index {1 3 4} {lindex [$clock_path tag] $index}] eq $key} {
        set launch [$clock_path arrival]
      }
    }
    if {$launch eq ""} {
      error "no launching clock arrival at [get_full_name $clock_pin]"
    }
  }
  return [sta::time_sta_ui [expr {[[lindex $points end] arrival] - $launch}]]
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
      [get_full_name [get_property $path endpoint]] [data_path_delay $path]]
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
puts $report "# data-path delay (ns) from the launching clock pin, or from the input port after its input delay"
puts $report "# extracted estimated error(%) kind startpoint endpoint"
set count 0
set missing 0
set total 0.0
set worst 0.0
set worst_path ""
set kinds {}
set in [open $table]
while {[gets $in line] >= 0} {
  lassign $line start end extracted
  set paths [find_timing_paths -path_delay max -corner slow -from [pin_or_port $start] -to [pin_or_port $end]]
  if {![llength $paths]} {
    incr missing
    puts $report "missing $start $end"
    continue
  }
  set path [lindex $paths 0]
  set kind [path_kind $path]
  set estimated [data_path_delay $path]
  set error [expr {100.0 * ($estimated - $extracted) / $extracted}]
  puts $report [format "%8.4f %8.4f %7.2f %-8s %s %s" $extracted $estimated $error $kind $start $end]
  dict lappend kinds $kind $error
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

# Split by launch
dict for {kind errors} $kinds {
  set kind_total 0.0
  set kind_worst 0.0
  foreach error $errors {
    set kind_total [expr {$kind_total + abs($error)}]
    if {abs($error) > abs($kind_worst)} {
      set kind_worst $error
    }
  }
  set line [format "%s paths %d, mean error %.2f%%, worst %.2f%%" $kind [llength $errors] \
    [expr {$kind_total / [llength $errors]}] $kind_worst]
  puts $report $line
  puts "rc_correlation: $line"
}

set mean [expr {$total / $count}]
set summary [format "data-path delay, paths %d, missing %d, mean error %.2f%%, worst %.2f%% (%s)" \
  $count $missing $mean $worst $worst_path]
puts $report $summary
close $report
if {$missing > 0 || $mean > 3.0 || abs($worst) > 10.0} {
  puts "rc_correlation: FAIL $summary"
  exit 1
}
puts "rc_correlation: PASS $summary"

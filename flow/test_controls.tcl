# ============================================================================
# test_controls.tcl : settle time of scan_en and test_mode
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1

load_views
read_db $::env(CONTROL_DB)
source $platform_rc

# Sign-off's extracted parasitics where a folder of them is given, else the
# placement estimate with the corners' spread
if {[info exists ::env(CONTROL_PARASITICS)] && $::env(CONTROL_PARASITICS) ne ""} {
  foreach corner $::env(CORNERS) {
    set files [glob -nocomplain $::env(CONTROL_PARASITICS)/${corner}_*.spef]
    if {[llength $files] != 1} {
      puts "test_controls: FAIL expected one $corner SPEF in $::env(CONTROL_PARASITICS), found [llength $files]"
      exit 1
    }
    read_spef -corner $corner [lindex $files 0]
  }
  set source "extracted"
} else {
  spread_rc
  estimate_parasitics -placement
  set source "placement estimate"
}
read_sdc $::env(PROJECT_ROOT)/constraints/woodruff_cem_shift.sdc

# ============================================================================
# Longest delay from each pin to its registers
# ============================================================================

# The delay counts from the pin's arrival, after its input budget, to the
# data or reset pin of each register and clock gate that it reaches
set out [open $::env(CONTROL_REPORT) w]
set status 0
foreach port {scan_en test_mode} {
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      puts "test_controls: FAIL no path from $port at $corner"
      set status 1
      continue
    }
    set longest 0.0
    set longest_end ""
    set ends {}
    foreach path $paths {
      set points [get_property $path points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set end [get_full_name [get_property $path endpoint]]
      dict set ends $end 1
      if {$delay > $longest} {
        set longest $delay
        set longest_end $end
      }
    }
    set line [format "test_controls: %-9s %-4s longest %.3f ns to %s, %d endpoints (%s)" \
      $port $corner $longest $longest_end [dict size $ends] $source]
    puts $line
    puts $out $line
  }
}
close $out
exit $status

# ============================================================================
# load.tcl : read views, corners, a database and the constraints
# ============================================================================

source $::env(PLATFORM_DIR)/settings.tcl
source $::env(PROJECT_ROOT)/flow/capture_hold.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)

# ============================================================================
# Views
# ============================================================================

proc load_views {} {
  global platform_tech_lef platform_cell_lef
  read_lef $platform_tech_lef
  read_lef $platform_cell_lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  if {[info exists ::capture_hold] && $::capture_hold} {
    define_mode_scenes
    return
  }
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# ============================================================================
# Design
# ============================================================================

proc load_design {source} {
  global platform_rc platform_dont_use
  load_views
  if {[file extension $source] eq ".v"} {
    read_verilog $source
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $source
  }
  source $platform_rc
  spread_rc
  set_dont_use $platform_dont_use
  read_constraints
}

# Sign-off times the slow corner with the kit's maximum extraction and the
# fast one with its minimum, which scale every capacitance. The estimates are
# scaled alike, so that repair aims at the same slack.
proc spread_rc {} {
  global platform_rc platform_rc_spread
  set in [open $platform_rc]
  set lines [split [read $in] "\n"]
  close $in
  foreach {corner scale} $platform_rc_spread {
    foreach line $lines {
      if {[llength $line] == 0} continue
      set index [lsearch -exact $line -capacitance]
      if {$index >= 0} {
        lset line [expr {$index + 1}] [expr {[lindex $line [expr {$index + 1}]] * $scale}]
      }
      {*}$line -corner $corner
    }
  }
}

# The flow times the functional mode with scan_en and test_mode free, so the
# shift paths get repaired too. Their own setup is left out, because the test
# program changes them only between test cycles at the 40 ns period, where
# sign-off's shift mode times them from their 10 ns input budget. At the
# functional period the scan enable tree, which reaches every scan register
# and clock gate, would be the worst setup path.
proc read_constraints {} {
  read_sdc $::env(PROJECT_ROOT)/constraints/woodruff_cem_func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ============================================================================
# Cell padding
# ============================================================================

# Free sites kept beside each cell in global and detailed placement
proc cell_padding {} {
  lassign $::env(PLACE_PADDING) left right
  return [list -left $left -right $right]
}

# ============================================================================
# Detailed routing with antenna repair
# ============================================================================

# Rerouted nets can break the ratio again, so repair and route a few rounds
proc route_with_antennas {stage rounds} {
  global reports
  set route_args [list -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/${stage}_antennas.txt
}

# ============================================================================
# Stage timer
# ============================================================================

set stage_start [clock seconds]

proc finish_stage {name} {
  global stage_start results
  global_connect
  write_db $results/$name.odb
  puts "stage $name [expr {[clock seconds] - $stage_start}] s"
}

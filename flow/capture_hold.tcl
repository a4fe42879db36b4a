# ============================================================================
# capture_hold.tcl : hold repair with the scan capture constraints
# ============================================================================

set capture_scene  capture_fast
set function_scene fast

# ============================================================================
# Modes and scenes
# ============================================================================

# Called in place of define_corners and read_liberty -corner, before the
# database and any SDC are read. OpenSTA replaces the only mode of a session,
# with its SDC, when a second mode is named, and timing then crashes, so the
# capture mode cannot be added to a session that was loaded with one mode.
proc define_mode_scenes {} {
  global platform_rc_spread capture_scene function_scene
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
  }
  set_mode func
  foreach corner $::env(CORNERS) {
    define_scene $corner -mode func -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  set_mode capture
  define_scene $capture_scene -mode capture -liberty $::env(FAST_LIB_FILES)
  lappend platform_rc_spread $capture_scene [dict get $platform_rc_spread fast]

  # SDC commands go to the mode of the command scene. set_mode does not
  # change it once the modes exist.
  sta::set_cmd_scene [sta::find_scene $function_scene]
}

# The SDC helper refuses a second input delay on a port that already has one
# with a reference pin, which guards against an OpenSTA crash within a mode.
# The capture delays belong to their own mode, so the helper's record is set
# aside while they are read and the functional record is put back.
proc read_capture_constraints {} {
  global capture_scene function_scene
  if {[info exists ::capture_constraints_read]} {
    return
  }
  set function_record $::clock_arrival::referenced
  set ::clock_arrival::referenced {}
  sta::set_cmd_scene [sta::find_scene $capture_scene]
  try {
    read_sdc $::env(PROJECT_ROOT)/constraints/woodruff_cem_capture.sdc
  } finally {
    sta::set_cmd_scene [sta::find_scene $function_scene]
    set ::clock_arrival::referenced $function_record
  }
  set ::capture_constraints_read 1
}

# ============================================================================
# Capture removal at the core reset synchroniser
# ============================================================================

proc capture_stage_pins {name} {
  set pins [get_pins -quiet u_reset_sync.stage*/$name]
  if {[llength $pins] != 2} {
    error "capture_hold: found [llength $pins] synchroniser $name pins, not 2"
  }
  return $pins
}

# One line a stage, then the paths, for the stage-margin check
proc report_capture_removal {stage} {
  global capture_scene reports
  set file $reports/${stage}_capture_removal.txt
  set out [open $file w]
  foreach pin [capture_stage_pins RESET_B] {
    set path [lindex [find_timing_paths -scenes $capture_scene -path_delay min \
      -from [get_ports rst_core_n] -to $pin] 0]
    set slack none
    if {$path ne ""} {
      set slack [format %.3f [get_property $path slack]]
    }
    puts $out "capture removal [get_full_name $pin] $slack ns"
    puts "capture_hold: $stage [get_full_name $pin] removal $slack ns"
  }
  close $out
  report_checks -scenes $capture_scene -path_delay min -from [get_ports rst_core_n] \
    -to [capture_stage_pins RESET_B] -format full_clock -digits 3 >> $file
}

# ============================================================================
# Repair
# ============================================================================

# Hold is repaired in both modes to the stage's hold margin. The
# synchroniser stages' clock pins get more hold uncertainty in capture mode
# alone, so that their removal is repaired to the larger margin. A pin
# uncertainty replaces the clock's for setup as well, so capture setup at the
# two stages is timed without it until the pin values are removed again.
proc repair_capture_hold {stage margin hold_margin args} {
  global capture_scene function_scene platform_hold_buffers platform_dont_use
  if {[sta::find_scene $capture_scene] eq "NULL"} {
    error "capture_hold: no $capture_scene scene; the session must be loaded with define_mode_scenes"
  }
  read_capture_constraints
  report_capture_removal ${stage}_before_repair
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]

  set clocks [capture_stage_pins CLK]
  sta::set_cmd_scene [sta::find_scene $capture_scene]
  set base [clock_uncertainty hold clk_core]
  set_clock_uncertainty -hold [expr {$base + max(0.0, $margin - $hold_margin)}] $clocks
  sta::set_cmd_scene [sta::find_scene $function_scene]

  unset_dont_use $platform_hold_buffers
  try {
    repair_timing -hold -hold_margin $hold_margin {*}$args
  } finally {
    set_dont_use $platform_dont_use
    sta::set_cmd_scene [sta::find_scene $capture_scene]
    unset_clock_uncertainty -hold $clocks
    sta::set_cmd_scene [sta::find_scene $function_scene]
  }

  set added [expr {[llength [$block getInsts]] - $cells}]
  report_capture_removal $stage
  puts "capture_hold: $stage $added cells added"
  return $added
}

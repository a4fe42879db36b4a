# ============================================================================
# new_paths.tcl : slack of the paths that ECO 1 added
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1

set ::env(CORNERS) "slow fast typ"
load_design $results/$::env(ECO1_STAGE).odb

foreach corner $::env(CORNERS) {
  set files [glob -nocomplain $::env(ECO1_PARASITICS)/${corner}_*.spef]
  if {[llength $files] != 1} {
    error "new_paths: expected one $corner SPEF in $::env(ECO1_PARASITICS), found [llength $files]"
  }
  read_spef -corner $corner [lindex $files 0]
}

# ============================================================================
# New registers and reconnected pins
# ============================================================================

set starts {}
set ends {}
set in [open $::env(ECO1_EDIT_LIST)]
while {[gets $in line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    register {
      lappend starts [get_pins "[lindex $fields 1]/CLK"]
      lappend ends [get_pins "[lindex $fields 1]/D"]
    }
    reconnect {
      lappend ends [get_pins "[lindex $fields 1]/[lindex $fields 2]"]
    }
  }
}
close $in

# ============================================================================
# Worst slack by corner
# ============================================================================

proc worst_path {corner delay direction pins} {
  set paths [find_timing_paths -$direction $pins -scenes $corner -path_delay $delay \
    -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return [list "-" "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set out [open $reports/$::env(ECO1_STAGE)_new_paths.txt w]
puts $out [format "%-6s %-5s %-5s %8s  %s" corner check paths slack "worst path"]
foreach {corner delay check} {slow max setup typ max setup fast min hold slow min hold} {
  foreach {direction label} {to into from out} {
    set pins [expr {$direction eq "to" ? $ends : $starts}]
    lassign [worst_path $corner $delay $direction $pins] slack from to
    puts $out [format "%-6s %-5s %-5s %8s  %s -> %s" $corner $check $label $slack $from $to]
  }
}
puts $out ""

# ============================================================================
# Electrical limits and clock slew
# ============================================================================

close [file tempfile violations .rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $violations
set count 0
set in [open $violations]
while {[gets $in line] >= 0} {
  if {[string match "*VIOLATED*" $line]} {
    incr count
  }
}
close $in
file delete $violations
puts $out [format "%-36s %d" "slew, load and fanout violations" $count]

set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "%-36s %.3f ns at %s" "worst register clock slew" $worst $worst_pin]
close $out
puts [exec cat $reports/$::env(ECO1_STAGE)_new_paths.txt]

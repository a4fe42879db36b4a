# ============================================================================
# eco.tcl : timing and electrical ECO on the routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/report_corners.tcl
source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
set ::clock_tree_built 1

# The typical corner is loaded too, since clock pin slew is limited there
set ::env(CORNERS) "slow fast typ"
set capture_hold [expr {$::env(CAPTURE_HOLD_MARGIN) > 0}]
load_design $results/$::env(ECO_FROM).odb
source $platform_fastroute

set block [ord::get_db_block]

# ============================================================================
# Sign-off parasitics
# ============================================================================

# The flow's own extraction annotates one corner only, so the repair reads
# the parasitics that sign-off extracted from this database, one file a corner
foreach corner $::env(CORNERS) {
  set files [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
  if {[llength $files] != 1} {
    error "eco: expected one $corner SPEF in $::env(ECO_PARASITICS), found [llength $files]"
  }
  read_spef -corner $corner [lindex $files 0]
  if {$capture_hold && $corner eq "fast"} {
    read_spef -corner $capture_scene [lindex $files 0]
  }
}
report_corners $::env(ECO_TO)_before

# ============================================================================
# Placement before the edits
# ============================================================================

remove_fillers

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# ============================================================================
# Repair
# ============================================================================

# Pins that the extracted view still shows over a limit, as reported
proc violating_pins {check} {
  close [file tempfile file .rpt]
  report_check_types -$check -violators -max_count 100000 -no_line_splits > $file
  set pins {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "*VIOLATED*" $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  close $in
  file delete $file
  return [lsort -unique $pins]
}

proc pin_location {pin} {
  global block
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A round is either full, with every repair below, or a last round that
# only resizes for setup and repairs hold. Buffers that a full round adds
# are timed without wires until the next extraction: in run F3 a third full
# round rebuffered a path that then lost 0.41 ns after routing.
if {$::env(ECO_KIND) eq "full"} {
  # A few registers hang on upper tree levels at the end of long wires. Each
  # such group gets a buffer of its own beside it, ahead of timing repair,
  # which then sees its added latency. The limit applies at the slow corner,
  # where slew reads 1.23 times the typical corner's on these pins.
  set clock_groups [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      dict lappend clock_groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index 0
  dict for {net pins} $clock_groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clock_slew_$::env(ECO_TO)_$index -net_name clock_slew_$::env(ECO_TO)_$index
    puts "eco: clock_slew_$::env(ECO_TO)_$index at $location drives [llength $pins] pins of $net"
    incr index
  }

  # The repair sizes split nets from their placement, and their routes came out
  # longer: a hold cell's net read 372 fF extracted where it saw none over the
  # limit. Slew and load are therefore repaired to within margins of their
  # limits, and again after hold repair, whose delay cells drive slowly.
  set design_margins [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)]
  repair_design {*}$design_margins -max_utilization $::env(MAX_UTILIZATION_REPAIR)

  # Those nets are split by hand. An overloaded driver gets a strong buffer
  # beside it for all its loads, and a load with a slow edge gets one beside it.
  # The buffers are kept from timing repair, which otherwise removed them all.
  set split 0
  foreach pin [violating_pins max_capacitance] {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [pin_location $pin] \
      -buffer_name electrical_$::env(ECO_TO)_$split -net_name electrical_$::env(ECO_TO)_$split
    set_dont_touch [get_cells electrical_$::env(ECO_TO)_$split]
    puts "eco: electrical_$::env(ECO_TO)_$split for the load on [get_full_name $pin]"
    incr split
  }
  foreach pin [violating_pins max_slew] {
    if {[get_property $pin direction] ne "input"} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [pin_location $pin] \
      -buffer_name electrical_$::env(ECO_TO)_$split -net_name electrical_$::env(ECO_TO)_$split
    set_dont_touch [get_cells electrical_$::env(ECO_TO)_$split]
    puts "eco: electrical_$::env(ECO_TO)_$split for the slew at [get_full_name $pin]"
    incr split
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION_REPAIR)
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -max_utilization $::env(MAX_UTILIZATION_REPAIR)
}

unset_dont_use $platform_hold_buffers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION_REPAIR)
set_dont_use $platform_dont_use
if {$capture_hold} {
  repair_capture_hold $::env(ECO_TO) $::env(CAPTURE_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN) \
    -max_utilization $::env(MAX_UTILIZATION_REPAIR)
}
if {$::env(ECO_KIND) eq "full"} {
  # Timing repair takes parasitics from the routing once every net has wires,
  # as when no cell was added before it. This repair would then build its
  # trees from global routes, which the round never loads, and stop with
  # RSZ-0074. Rounds that set ECO_PLACEMENT_TREES keep placement trees.
  if {[info exists ::env(ECO_PLACEMENT_TREES)]} {
    est::set_parasitics_src placement
  }
  repair_design {*}$design_margins -max_utilization $::env(MAX_UTILIZATION_REPAIR)
}
report_corners $::env(ECO_TO)_repaired

# The SRAM inputs' diodes follow their nets as repaired
set diode_nets {}
if {$::env(MACRO_DIODES)} {
  set diode_nets [connect_input_diodes]
}

# ============================================================================
# Legalization of new and resized cells
# ============================================================================

# Cells that kept their master and place are locked, so that legalization
# moves only what the repair added or resized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_placement_padding -global {*}[cell_padding]
set held [expr {$::env(MACRO_DIODES) ? [lock_loads] : {}}]
detailed_placement
unlock_loads $held
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Loads of the SRAMs on new nets, or moved, get their diodes beside them,
# with small moves of the cells nearby, which are then rerouted as changed
if {$::env(MACRO_DIODES)} {
  legalize_load_diodes $::env(ECO_TO)
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# ============================================================================
# Nets to reroute
# ============================================================================

# Every signal net on a new, resized or moved cell loses its wires, so the
# incremental global route and the detailed router take it up again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net $diode_nets {
  dict set changed [$net getName] $net
}
set removed 0
dict for {name before_entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rewired 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $changed] nets on changed cells, $rewired unrouted, $removed cells removed"

global_route -end_incremental -congestion_report_file $reports/$::env(ECO_TO)_congestion.rpt

# ============================================================================
# Detailed routing
# ============================================================================

set held [expr {$::env(MACRO_DIODES) ? [lock_loads] : {}}]
route_with_antennas $::env(ECO_TO) 3
unlock_loads $held

# ============================================================================
# Fill and views
# ============================================================================

filler_placement $platform_fill_cells
check_placement -verbose

finish_stage $::env(ECO_TO)
write_def $results/$::env(ECO_TO).def
write_verilog -remove_cells $platform_fill_cells $results/$::env(ECO_TO).v

# ============================================================================
# pins.tcl : ports by edge
# ============================================================================

# Spans are in core coordinates (um) along each edge
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set middle [expr {double([$core dy]) / $dbu / 2.0}]
set macro_depth 136.97
set halo $::env(MACRO_HALO)

proc edge_span {edge first last offset} {
  return [format "%s:%.2f-%.2f" $edge [expr {$offset + $first}] [expr {$offset + $last}]]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: nothing matches $patterns"
  }
  return $names
}

# Drive, west edge just below the centre line
set_io_pin_constraint -pin_names [ports_matching {drive_*}] \
  -region [edge_span left [expr {$middle - 140}] [expr {$middle - 10}] $core_y]

# Emulated signals, east edge, clear of the corner SRAMs and their halos
set_io_pin_constraint -pin_names [ports_matching {emu0_*}] \
  -region [edge_span right [expr {$middle + 10}] [expr {2 * $middle - $macro_depth - $halo}] $core_y]
set_io_pin_constraint -pin_names [ports_matching {emu1_*}] \
  -region [edge_span right [expr {$macro_depth + $halo}] [expr {$middle - 10}] $core_y]

# Host, clocks, resets and scan, north edge between the pipeline 0 SRAMs
lassign $::env(NORTH_PIN_SPAN) north_first north_last
set_io_pin_constraint -pin_names [ports_matching {ahb_* clk_* rst_* scan_* test_mode}] \
  -region [edge_span top $north_first $north_last $core_x]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance $::env(PIN_DISTANCE) -corner_avoidance 0

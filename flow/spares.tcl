# ============================================================================
# spares.tcl : spare-cell islands from the settings' table
# ============================================================================

# Islands as a list of {name x y}, the lower-left corner in core um
proc spare_islands {} {
  if {![info exists ::env(SPARE_ISLANDS)]} {
    return {}
  }
  set table $::env(SPARE_ISLANDS)
  if {[llength $table] % 3} {
    error "spares: SPARE_ISLANDS is not a list of name, x and y"
  }
  set islands {}
  foreach {name x y} $table {
    lappend islands [list $name $x $y]
  }
  return $islands
}

# Cells of one island as a list of {role master}, roles numbered from 0
proc spare_cells {} {
  set cells {}
  foreach {role master count} $::env(SPARE_MIX) {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $role$index $master]
    }
  }
  return $cells
}

proc spare_name {island role} {
  return "spare_${island}_$role"
}

# Input pins of a master, supplies left out
proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# ============================================================================
# Creation after scan stitching
# ============================================================================

# Each island is two rows at its point. Every input goes to a tie
# cell of the island, each tie holding the inputs of whole cells up to the
# kit's fanout limit. The island is placed on sites by hand, checked free of
# SRAMs, blockages and other fixed cells, and fixed at once, so that
# detailed placement legalises the logic around it. Gates and tie nets are
# dont_touch from here on, flip-flops only after the clock tree is built.
proc create_spare_islands {} {
  set islands [spare_islands]
  if {![llength $islands]} {
    return
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $::platform_tie_low tie_master_name tie_pin
  set tie_master [$db findMaster $tie_master_name]
  set tie_loads $::env(SPARE_TIE_LOADS)
  set taken [spare_taken $block]
  set held {}
  set held_nets {}
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign $::env(PLACE_PADDING) pad_left pad_right
  set pad_left [expr {$pad_left * $site_width}]
  set pad_right [expr {$pad_right * $site_width}]

  foreach island $islands {
    lassign $island name x y
    set x [expr {[$core xMin] + round($x * $dbu)}]
    set y [expr {[$core yMin] + round($y * $dbu)}]

    # Cells and ties
    set members {}
    set ties {}
    set tie_nets {}
    set tie_net ""
    set tied $tie_loads
    foreach cell [spare_cells] {
      lassign $cell role master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master [spare_name $name $role]]
      set pins [spare_inputs $master]
      if {$tied + [llength $pins] > $tie_loads} {
        set tie_role tie[llength $ties]
        set tie [odb::dbInst_create $block $tie_master [spare_name $name $tie_role]]
        set tie_net [odb::dbNet_create $block [spare_name $name ${tie_role}_low]]
        [$tie findITerm $tie_pin] connect $tie_net
        lappend ties $tie
        lappend tie_nets $tie_net
        set tied 0
      }
      foreach pin $pins {
        [$inst findITerm $pin] connect $tie_net
      }
      incr tied [llength $pins]
      lappend members $inst
    }

    # Two rows, each cell into the shorter one, with the padding of the
    # placement rules after each cell, which the placement check applies to
    # fixed cells too
    set widths {0 0}
    set placed {}
    foreach inst [concat $members $ties] {
      set row [expr {[lindex $widths 1] < [lindex $widths 0]}]
      lappend placed [list $inst $row [expr {[lindex $widths $row] + $pad_left}]]
      lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth] + $pad_left + $pad_right}]
    }
    foreach entry $placed {
      lassign $entry inst row offset
      set cell_y [expr {$y + $row * [[$inst getMaster] getHeight]}]
      $inst setOrient [spare_row_orient $block [expr {$x + $offset}] $cell_y [[$inst getMaster] getWidth]]
      $inst setLocation [expr {$x + $offset}] $cell_y
      $inst setPlacementStatus FIRM
    }
    foreach inst [concat $members $ties] {
      foreach box $taken {
        if {[spare_overlap [$inst getBBox] $box]} {
          error "spares: island $name overlaps a blockage, an SRAM or another island"
        }
      }
    }
    foreach inst [concat $members $ties] {
      lappend taken [$inst getBBox]
      if {![[$inst getMaster] isSequential]} {
        lappend held $inst
      }
    }
    lappend held_nets {*}$tie_nets
  }

  # A dont_touch cell is left off the supplies without a message
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  puts "spares: [llength $islands] islands of [llength [spare_cells]] cells and their ties"
}

# Orientation of the row under a cell, which must hold the cell whole
proc spare_row_orient {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]
        && ($x - [$box xMin]) % [[$row getSite] getWidth] == 0} {
      return [$row getOrient]
    }
  }
  error "spares: no row holds a cell at ([expr {double($x) / [$block getDbUnitsPerMicron]}],\
    [expr {double($y) / [$block getDbUnitsPerMicron]}])"
}

# Boxes that an island must stay clear of. Movable cells may be overlapped,
# since legalisation moves them away.
proc spare_taken {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

proc spare_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ============================================================================
# Flip-flops after the clock tree
# ============================================================================

proc fix_spare_flops {} {
  set block [ord::get_db_block]
  set count 0
  foreach island [spare_islands] {
    foreach cell [spare_cells] {
      set inst [$block findInst [spare_name [lindex $island 0] [lindex $cell 0]]]
      if {$inst eq "NULL"} {
        error "spares: [spare_name [lindex $island 0] [lindex $cell 0]] is missing"
      }
      if {[[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr count
      }
    }
  }
  if {$count} {
    puts "spares: $count flip-flops dont_touch"
  }
}

# ============================================================================
# Marks for the layout picture
# ============================================================================

proc write_spare_marks {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $path w]
  foreach island [spare_islands] {
    puts $out [format "%.2f %.2f %.2f %.2f" {*}[lmap value [spare_island_box $block $island] {expr {double($value) / $dbu}}]]
  }
  close $out
}

# Box around the spare cells of one island, ties left out
proc spare_island_box {block island} {
  set boxes {}
  foreach cell [spare_cells] {
    set inst [$block findInst [spare_name [lindex $island 0] [lindex $cell 0]]]
    if {$inst eq "NULL"} {
      error "spares: [spare_name [lindex $island 0] [lindex $cell 0]] is missing"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

# ============================================================================
# Placed logic around each island
# ============================================================================

# Share of the sites within 50 um of an island's box that standard cells
# other than spares take, one line an island
proc write_spare_density {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {50 * $dbu}]
  set windows {}
  foreach island [spare_islands] {
    lassign [spare_island_box $block $island] x0 y0 x1 y1
    lappend windows [list [lindex $island 0] [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
      [expr {$x1 + $reach}] [expr {$y1 + $reach}] 0.0 0.0]
  }

  # Row area and cell area in each window
  foreach row [$block getRows] {
    spare_add_overlap windows 5 [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
    spare_add_overlap windows 6 [$inst getBBox]
  }
  set out [open $path w]
  foreach window $windows {
    lassign $window name x0 y0 x1 y1 sites cells
    puts $out [format "%s %.2f %.2f %.2f %.2f %.1f" $name {*}[lmap value [list $x0 $y0 $x1 $y1] \
      {expr {double($value) / $dbu}}] [expr {$sites > 0 ? 100.0 * $cells / $sites : 0.0}]]
  }
  close $out
}

# Adds the overlap of a box with each window to one column of the windows
proc spare_add_overlap {name column box} {
  upvar $name windows
  set index 0
  foreach window $windows {
    lassign $window island x0 y0 x1 y1
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      lset windows $index $column [expr {[lindex $window $column] + double($dx) * $dy}]
    }
    incr index
  }
}

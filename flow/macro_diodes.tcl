# ============================================================================
# macro_diodes.tcl : antenna diodes at the SRAMs' inputs and at their loads
# ============================================================================

# The router's antenna check sees neither the wire inside an SRAM behind an
# input pin nor the SRAM's output driver as a diffusion for the cells that it
# drives. Every signal input of an SRAM therefore has a diffusion of its own,
# fixed at the floorplan in the first rows outside the halo across from its
# pin: its tie cell if it is tied, else a diode, which is reconnected to the
# pin's net wherever repair has split that net. Every cell input that an SRAM
# output drives gets a diode beside its cell after placement, and again where
# repair gives it a new net.

set macro_diode_index 0

# SRAM instances in name order, which numbers their diodes
proc diode_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
}

# Signal inputs of one SRAM that have a net, as {index iterm}, where index is
# the pin's place among the master's terminals
proc diode_inputs {inst} {
  set inputs {}
  set index 0
  foreach mterm [[$inst getMaster] getMTerms] {
    set iterm [$inst getITerm $mterm]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend inputs [list $index $iterm]
    }
    incr index
  }
  return $inputs
}

proc input_diode_name {macro pin} {
  return "macro_diode_${macro}_$pin"
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(MACRO_DIODE_MASTER)}]
}

# Distance in um from a pin to the nearest diode on its net, Inf for none
proc diode_distance {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set nearest Inf
  foreach other [[$iterm getNet] getITerms] {
    if {![is_diode [$other getInst]]} continue
    lassign [$other getAvgXY] found dx dy
    set nearest [expr {min($nearest, (abs($x - $dx) + abs($y - $dy)) / double($dbu))}]
  }
  return $nearest
}

# Cell inputs that an SRAM output drives
proc diode_loads {} {
  set loads {}
  foreach inst [diode_macros] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && ![[$cell getMaster] isBlock] && ![is_diode $cell]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

# ============================================================================
# Input diodes at the floorplan
# ============================================================================

# Places of the spare islands, which global placement creates later, as
# {x_min y_min x_max y_max}: two rows from each point, and 60 um east of it,
# more than an island's width
proc island_boxes {} {
  if {![info exists ::env(SPARE_ISLANDS)]} {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach {name x y} $::env(SPARE_ISLANDS) {
    set x [expr {[$core xMin] + round($x * $dbu)}]
    set y [expr {[$core yMin] + round($y * $dbu)}]
    lappend boxes [list $x $y [expr {$x + 60 * $dbu}] [expr {$y + 2 * $height}]]
  }
  return $boxes
}

# Row levels on the pin side of an SRAM, nearest first: each level is its y
# and orientation with the row segments at that y, as {x_min x_max}
proc diode_levels {inst count} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set pad [expr {[tcl::mathop::+ {*}$::env(PLACE_PADDING)] * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set box [$inst getBBox]
  set total 0.0
  set pins 0
  foreach entry [diode_inputs $inst] {
    lassign [[lindex $entry 1] getAvgXY] found x y
    set total [expr {$total + $y}]
    incr pins
  }
  set south [expr {$total / $pins < ([$box yMin] + [$box yMax]) / 2.0}]
  set levels [dict create]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$south && [$row_box yMax] <= [$box yMin] - $halo} {
      set gap [expr {[$box yMin] - $halo - [$row_box yMax]}]
    } elseif {!$south && [$row_box yMin] >= [$box yMax] + $halo} {
      set gap [expr {[$row_box yMin] - [$box yMax] - $halo}]
    } else {
      continue
    }
    set segments [list [list [$row_box xMin] [$row_box xMax]]]
    foreach island [island_boxes] {
      lassign $island x_min y_min x_max y_max
      set x_min [expr {$x_min - $pad}]
      set x_max [expr {$x_max + $pad}]
      if {$y_min >= [$row_box yMax] || $y_max <= [$row_box yMin]} continue
      set segments [concat {*}[lmap segment $segments {
        lassign $segment from to
        if {$x_max <= $from || $x_min >= $to} {
          list $segment
        } else {
          lmap part [list [list $from $x_min] [list $x_max $to]] {
            if {[lindex $part 1] <= [lindex $part 0]} continue
            set part
          }
        }
      }]]
    }
    foreach segment $segments {
      dict lappend levels [list $gap [$row_box yMin] [$row getOrient]] $segment
    }
  }
  set nearest [lrange [lsort -integer -index 0 [dict keys $levels]] 0 [expr {$count - 1}]]
  return [lmap key $nearest {list [lindex $key 1] [lindex $key 2] [lsort -integer -index 0 [dict get $levels $key]]}]
}

# The tie cell of a tied input, when it holds that input alone, or ""
proc own_tie {iterm} {
  set net [$iterm getNet]
  set ties [list [lindex $::platform_tie_low 0] [lindex $::platform_tie_high 0]]
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $ties} {
      return [$other getInst]
    }
  }
  return ""
}

# Each input gets a diffusion of its own on the free site nearest across from
# its pin, in the first rows outside the halo, taken west to east, with the
# placement padding beside it and clear of the spare islands. A tied input's
# tie cell, which the floorplan's tie repair made for it alone, is moved
# there: its output diffusion protects the gate as a diode does. A driven
# input gets a diode. Both are fixed, so that placement works around them,
# and their supplies are connected with every other cell's at the end of the
# stage. A diode on a clock net stops the tree builder's latency balancing,
# so the SRAM clock pins' diodes join their nets at global routing.
proc place_input_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_DIODE_MASTER)]
  set height [$master getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign $::env(PLACE_PADDING) pad_left pad_right
  set pad_left [expr {$pad_left * $site}]
  set pad_right [expr {$pad_right * $site}]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set clock_pins 0
  set diodes 0
  set ties 0
  set worst 0.0
  set macro 0
  foreach inst [diode_macros] {
    set inputs [diode_inputs $inst]
    set levels [diode_levels $inst 4]
    set next [lrepeat [llength $levels] -Inf]
    set order [lsort -real -index 0 [lmap entry $inputs {
      lassign [[lindex $entry 1] getAvgXY] found x y
      list $x {*}$entry
    }]]
    foreach entry $order {
      lassign $entry pin_x pin iterm
      set cell [own_tie $iterm]
      set width [expr {$cell eq "" ? [$master getWidth] : [[$cell getMaster] getWidth]}]
      set best ""
      set level_index 0
      foreach level $levels {
        lassign $level y orient segments
        set x [expr {max(round($pin_x) - $width / 2, [lindex $next $level_index])}]
        foreach segment $segments {
          lassign $segment x_min x_max
          set at [expr {max($x, $x_min + $pad_left)}]
          set at [expr {$x_min + (($at - $x_min + $site - 1) / $site) * $site}]
          if {$at + $width + $pad_right > $x_max} continue
          set cost [expr {abs($at + $width / 2 - $pin_x) + $level_index * $height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $level_index $at $y $orient]
          }
          break
        }
        incr level_index
      }
      if {$best eq ""} {
        error "macro_diodes: no site for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lassign $best cost level_index x y orient
      lset next $level_index [expr {$x + $width + $pad_right + $pad_left}]
      if {$cell eq ""} {
        set cell [odb::dbInst_create $block $master [input_diode_name $macro $pin]]
        if {[dict exists $clock_nets [[$iterm getNet] getName]]} {
          incr clock_pins
        } else {
          [$cell findITerm A] connect [$iterm getNet]
        }
        incr diodes
      } else {
        incr ties
      }
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      set box [$cell getBBox]
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      set worst [expr {max($worst, double($distance) / [$block getDbUnitsPerMicron])}]
    }
    incr macro
  }
  puts [format "macro_diodes: %d diodes and %d tie cells fixed across from SRAM inputs, at most %.1f um from\
    their pins, %d diodes on clock nets left unconnected until the clock tree is built" \
    $diodes $ties $worst $clock_pins]
}

# Each driven input's own diode follows the pin's net, which repair may have
# split, and the nets that changed are returned. A tied input keeps its tie.
proc connect_input_diodes {} {
  set block [ord::get_db_block]
  set changed {}
  set macro 0
  foreach inst [diode_macros] {
    foreach entry [diode_inputs $inst] {
      lassign $entry pin iterm
      set diode [$block findInst [input_diode_name $macro $pin]]
      if {$diode eq "NULL"} {
        if {[own_tie $iterm] eq ""} {
          error "macro_diodes: [input_diode_name $macro $pin] for [$inst getName]/[[$iterm getMTerm] getName] is missing"
        }
        continue
      }
      set anode [$diode findITerm A]
      set net [$iterm getNet]
      if {[$anode getNet] ne $net} {
        if {[$anode getNet] ne "NULL"} {
          lappend changed [$anode getNet]
          $anode disconnect
        }
        $anode connect $net
        lappend changed $net
      }
    }
    incr macro
  }
  puts "macro_diodes: [llength $changed] nets changed by reconnecting input diodes"
  return $changed
}

# ============================================================================
# Load diodes
# ============================================================================

# Distance in um between two pins
proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A load without a diode in reach on its net gets one on its cell's place:
# a load diode of that net that serves no load there is moved, else a new
# one is made. The diodes placed are returned. The caller legalizes, and
# calls again, since legalization can move a diode out of reach.
proc place_load_diodes {stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_DIODE_MASTER)]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set reach $::env(MACRO_DIODE_LOAD_REACH)
  set loads [diode_loads]
  set placed {}
  set moved 0
  foreach iterm $loads {
    if {[diode_distance $iterm] <= $reach} continue
    set net [$iterm getNet]
    set diode ""
    foreach other [$net getITerms] {
      if {![string match macro_load_diode_* [[$other getInst] getName]]} continue
      set serves 0
      foreach load [$net getITerms] {
        if {$load in $loads && [pin_distance $load $other] <= $reach} {
          set serves 1
          break
        }
      }
      if {!$serves} {
        set diode [$other getInst]
        incr moved
        break
      }
    }
    if {$diode eq ""} {
      while {[$block findInst "macro_load_diode_${stage}_$::macro_diode_index"] ne "NULL"} {
        incr ::macro_diode_index
      }
      set diode [odb::dbInst_create $block $master "macro_load_diode_${stage}_$::macro_diode_index"]
      [$diode findITerm A] connect $net
      [$diode findITerm VDD] connect $vdd
      [$diode findITerm VSS] connect $vss
    }
    $diode setPlacementStatus PLACED
    $diode setLocation {*}[[$iterm getInst] getLocation]
    lappend placed $diode
  }
  puts "macro_diodes: [llength $placed] load diodes placed in $stage for [llength $loads] loads, $moved of them moved"
  return $placed
}

# Load diodes placed and legalized in up to three passes. Each pass frees
# only the cells within 20 um of a diode placed in it, the loads excepted,
# and locks the rest, so that legalization makes room beside the loads by
# small moves nearby.
proc legalize_load_diodes {stage} {
  set block [ord::get_db_block]
  set window [expr {20 * [$block getDbUnitsPerMicron]}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set placed [place_load_diodes $stage]
    if {![llength $placed]} break
    set points [lmap diode $placed {$diode getLocation}]
    set loads [dict create]
    foreach load [diode_loads] {
      dict set loads [[$load getInst] getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || $inst in $placed} continue
      if {[dict exists $loads [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
      }
      lassign [$inst getLocation] x y
      set near 0
      foreach point $points {
        if {abs($x - [lindex $point 0]) <= $window && abs($y - [lindex $point 1]) <= $window} {
          set near 1
          break
        }
      }
      if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
}

# SRAM loads and their diodes locked for a legalization that would otherwise
# move them apart in the crowded rows beside the SRAMs. A cell that repair
# widened into a neighbour, or into its padding, is left free to move, so
# that legalization can always resolve the overlap.
proc lock_loads {} {
  set block [ord::get_db_block]
  lassign $::env(PLACE_PADDING) pad_left pad_right
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set cells [dict create]
  foreach load [diode_loads] {
    foreach iterm [concat [list $load] [[$load getNet] getITerms]] {
      set inst [$iterm getInst]
      if {$iterm eq $load || [string match macro_load_diode_* [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set locked {}
  dict for {name inst} $cells {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $pad_left * $site}]
    set right [expr {[$box xMax] + $pad_right * $site}]
    set clear 1
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x_min x_max other_name
      if {$other_name ne $name && $x_min < $right && $x_max > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_loads {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

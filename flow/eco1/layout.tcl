# ============================================================================
# layout.tcl : ECO 1 edits on the released routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
set ::clock_tree_built 1

set ::env(CORNERS) "slow fast typ"
load_design $::env(ECO1_START)
source $platform_fastroute

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

proc existing_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name in the released design"
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Start database
# ============================================================================

remove_fillers

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco1: [dict size $start] start instances"

global_route -start_incremental

# ============================================================================
# Edit list
# ============================================================================

set created {}
set registers {}
set siblings [dict create]
set touched [dict create]
set taps 0

set in [open $::env(ECO1_EDIT_LIST)]
while {[gets $in line] >= 0} {
  set fields [words $line]
  if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
  set kind [lindex $fields 0]
  switch $kind {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco1: new net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    tap {
      existing_net [lindex $fields 1]
      incr taps
    }
    cell - register {
      if {$kind eq "cell"} {
        lassign $fields kind name master
        set pins [lrange $fields 3 end]
      } else {
        lassign $fields kind name master sibling
        set pins [lrange $fields 4 end]
      }
      if {[$block findInst $name] ne "NULL"} {
        error "eco1: instance $name exists already"
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach {pin net} $pins {
        [$inst findITerm $pin] connect [existing_net $net]
      }
      lappend created $inst
      if {$kind eq "register"} {
        set sibling_inst [$block findInst $sibling]
        dict set siblings $name $sibling_inst
        lappend registers $inst
      }
    }
    reconnect {
      lassign $fields kind name pin net
      set iterm [[$block findInst $name] findITerm $pin]
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      $iterm connect [existing_net $net]
      puts "eco1: $name/$pin now on $net"
    }
    default {
      error "eco1: unknown edit '$kind'"
    }
  }
}
close $in
puts "eco1: [llength $created] cells created, [llength $registers] of them registers, $taps released nets tapped"

finish_stage 8_1_edit

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each cell goes to the mean of the placed cells it connects to, over nets of
# a few pins only, so that reset and enable trees do not pull it. Cells that
# connect only to new cells follow them on later passes.
proc place_at_neighbours {movable} {
  global start placed
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $movable {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $start [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
            lassign [inst_center $neighbour] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
          }
        }
      }
      if {$count} {
        set master [$inst getMaster]
        $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
}

set placed [dict create]
place_at_neighbours $created
foreach inst $created {
  if {![dict exists $placed [$inst getName]]} {
    error "eco1: [$inst getName] connects to no placed cell"
  }
}

# ============================================================================
# Clock sinks
# ============================================================================

estimate_parasitics -placement

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Root of a clock net, upstream through tree buffers to a gate or port
proc clock_root_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Last-level nets below a root, which drive registers and no tree buffer
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
        incr buffers
      } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr registers
      }
    }
    if {$registers && !$buffers && [net_driver $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc worst_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Nearest leaf of a register's own clock, by the distance to its nearest sink,
# among leaves below the fanout limit and with an estimated slew well below
# the limit. Upper tree nets that also drive a few registers are left out,
# because their long wires read 0.21 ns extracted where the estimate gave 0.08.
set clock_slew_room 0.100
proc nearest_leaf {inst} {
  global siblings platform_cts_cluster clock_slew_room
  set sibling [dict get $siblings [$inst getName]]
  set root [clock_root_net [[$sibling findITerm CLK] getNet]]
  lassign [inst_center $inst] x y
  set best ""
  foreach net [register_leaves $root] {
    set loads [load_count $net]
    if {[[$inst findITerm CLK] getNet] ne $net} {
      incr loads
    }
    if {$loads > $platform_cts_cluster || [worst_clock_slew $net] > $clock_slew_room} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
      lassign [inst_center [$iterm getInst]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $net [$iterm getInst] $distance]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no leaf of [$root getName] has room for [$inst getName]"
  }
  return $best
}

# Each new register is drawn beside the nearest sink of the leaf that suits
# it, and joins that leaf's clock once it is legalized
foreach inst $registers {
  lassign [nearest_leaf $inst] net sink distance
  $inst setLocation {*}[$sink getLocation]
}

set logic {}
foreach inst $created {
  if {[lsearch -exact $registers $inst] < 0} {
    lappend logic $inst
  }
}
place_at_neighbours $logic

# ============================================================================
# Legalization
# ============================================================================

# Every start instance is fixed, so that legalization moves new cells only
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set wanted [dict create]
foreach inst $created {
  dict set wanted [$inst getName] [$inst getLocation]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

foreach inst $created {
  lassign [$inst getLocation] x y
  lassign [dict get $wanted [$inst getName]] wanted_x wanted_y
  puts [format "eco1: %-56s %-18s at %8.2f %8.2f, %5.1f um from its start" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $wanted_x) + abs($y - $wanted_y)) / $dbu}]]
}

foreach inst $registers {
  lassign [nearest_leaf $inst] net sink distance
  [$inst findITerm CLK] connect $net
  puts [format "eco1: clock of %s from %s, %d loads, %.0f um from %s" [$inst getName] [$net getName] \
    [load_count $net] [expr {double($distance) / $dbu}] [$sink getName]]
}

finish_stage 8_2_place

# ============================================================================
# Scan chains
# ============================================================================

# A new register joins the chain ahead of a register on its own clock leaf,
# which keeps the shift path free of skew. A synchroniser's first stage goes
# ahead of its second stage, so that it feeds nothing else.
proc scan_predecessor_is_first_stage {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[[$source getMaster] findMTerm SCD] ne "NULL"} {
      return [is_first_sync_stage $source]
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc insert_ahead {inst next} {
  global touched
  set data [$next findITerm SCD]
  set previous [$data getNet]
  dict set touched [$previous getName] $previous
  $data disconnect
  [$inst findITerm SCD] connect $previous
  $data connect [[$inst findITerm Q] getNet]
}

# Scan enable net of the nearest register whose net keeps below the fanout limit
proc scan_enable_net {inst} {
  global platform_cts_cluster
  lassign [inst_center $inst] x y
  set nearest {}
  foreach other [scan_flops] {
    if {$other eq $inst || [[$other findITerm SCE] getNet] eq "NULL"} continue
    lassign [inst_center $other] other_x other_y
    lappend nearest [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  foreach entry [lsort -integer -index 0 $nearest] {
    set net [[[lindex $entry 1] findITerm SCE] getNet]
    if {[load_count $net] < $platform_cts_cluster} {
      return $net
    }
  }
  error "eco1: no scan enable net has room for [$inst getName]"
}

set ordered {}
foreach inst $registers {
  if {![is_first_sync_stage $inst]} {
    lappend ordered $inst
  }
}
foreach inst $registers {
  if {[is_first_sync_stage $inst]} {
    lappend ordered $inst
  }
}
foreach inst $ordered {
  if {[is_first_sync_stage $inst]} {
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $registers [$iterm getInst]] >= 0} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      error "eco1: first stage [$inst getName] has no new second stage"
    }
  } else {
    lassign [inst_center $inst] x y
    set next ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[[$other getMaster] findMTerm SCD] eq "NULL"} continue
      if {[lsearch -exact $registers $other] >= 0 || [scan_predecessor_is_first_stage $other]} continue
      lassign [inst_center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$next eq "" || $distance < $next_distance} {
        set next $other
        set next_distance $distance
      }
    }
    if {$next eq ""} {
      error "eco1: no register on the clock leaf of [$inst getName] to follow in its chain"
    }
  }
  insert_ahead $inst $next
  [$inst findITerm SCE] connect [scan_enable_net $inst]
  puts "eco1: scan [$inst getName] ahead of [$next getName]"
}

finish_stage 8_3_scan

# ============================================================================
# Routing
# ============================================================================

# Every start instance is kept from resizing and removal before any repair
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# Repair cannot buffer a net whose released loads are kept from change
dict for {name net} $touched {
  if {[load_count $net] > $platform_cts_cluster} {
    error "eco1: $name has [load_count $net] loads, over the fanout limit"
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco1: [dict size $touched] nets to route, $rewired of them unrouted first"

global_route -end_incremental -congestion_report_file $reports/8_4_route_congestion.rpt
route_with_antennas 8_4_route 3

# ============================================================================
# Figures
# ============================================================================

# Antenna diodes are counted apart, since sign-off's cells_added leaves them out
set added 0
set diodes 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    } else {
      incr added
    }
  } elseif {[lrange [dict get $start $name] 1 2] ne [$inst getLocation]} {
    incr moved
    puts "eco1: start instance $name moved"
  }
}
dict for {name state} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco1: $added cells added, $diodes antenna diodes added, $moved start cells moved, $removed removed, [dict size $touched] nets rerouted"
if {$moved || $removed} {
  error "eco1: start cells moved or removed"
}

finish_stage 8_4_route

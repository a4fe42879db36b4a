# ============================================================================
# cts.tcl : clock trees and post-tree repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/report_corners.tcl
source $::env(PROJECT_ROOT)/flow/spares.tcl
source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
set capture_hold [expr {$::env(CAPTURE_HOLD_MARGIN) > 0}]
load_design $results/3_2_detail_place.odb
source $platform_fastroute

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# before the registers. Their pins come off the clock here and go onto the
# nearest register leaf once the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {clk_core clk_fabric}} continue
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held back"

# ============================================================================
# Ports and SRAM inputs
# ============================================================================

buffer_ports -inputs -outputs

# An SRAM input that shares its net with logic gets a buffer of its own. Hold
# repair then delays the SRAM branch alone, where its long hold time needs
# it, and leaves the register paths on the same net untouched.
set shared 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set by_net [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT"} {
        incr loads
      } elseif {[$other getIoType] eq "OUTPUT"} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {$loads > 1 && ![string match sg13g2_tie* $driver]} {
      dict lappend by_net [$net getName] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  dict for {net pins} $by_net {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
      -buffer_name sram_input_$shared -net_name sram_input_$shared
    incr shared
  }
}
puts "cts: $shared SRAM input nets given their own buffer"

# ============================================================================
# Trees
# ============================================================================

# Without a cluster diameter the builder gave the roots of gated trees 16
# loads. It puts the clock gates on its macro tree, whose clusters are held
# to 250 um. No non-default rule is applied, because repair after the tree
# can stop on one (ODB-0445). The kit's fanout limit on clock nets is kept by
# the repair after the SRAM clock pins join the tree.
clock_tree_synthesis -root_buf $platform_cts_root -buf_list $platform_cts_buffers \
  -sink_clustering_enable -sink_clustering_size $platform_cts_cluster \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 250 \
  -repair_clock_nets -apply_ndr none

# The builder stops on a dont_touch flip-flop (ODB-0370), so the spare
# flip-flops are held only once their tree is built
fix_spare_flops

# ============================================================================
# SRAMs onto the register tree
# ============================================================================

# Leaf nets of one clock, reached through buffers only, never through a gate
proc register_leaves {root} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_buf_} [$master getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return ""
}

foreach clock {clk_core clk_fabric} {
  set leaves($clock) [register_leaves $clock]
}

foreach entry $sram_pins {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves($clock) {
    if {[load_count $net] >= $platform_cts_cluster} continue
    lassign [driver_location $net] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no $clock leaf has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.0f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ============================================================================
# Clock-net fanout
# ============================================================================

# The kit's fanout limit of 8 binds the clock nets too, and the builder
# bounds a driver's fanout only through its clusters. Where the clusters of a
# clock lie closer together than the distance between buffers, its H-tree has
# no buffer inside, and the root drives every cluster. So every clock net
# whose driver has more loads than the limit gets one more level: its loads
# are cut by place into the fewest groups within the limit, each behind a
# buffer like the driver at its group's centre, so that every load of the net
# gains the same stage. A driver left with more groups than the limit is cut
# again on the next pass, and a net still over the limit after four passes
# stops the stage. Antenna diodes are no load for the limit. A held
# spare flip-flop is released only while its clock pin moves.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Loads cut into count groups of near-equal size, each time across the
# longer side of their box
proc cut_loads {loads count} {
  if {$count == 1} {
    return [list $loads]
  }
  set points [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set size [expr {round(double([llength $loads]) * $first / $count)}]
  set low [lmap point [lrange $points 0 [expr {$size - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $points $size end] {lindex $point 2}]
  return [concat [cut_loads $low $first] [cut_loads $high [expr {$count - $first}]]]
}

proc repair_clock_fanout {limit} {
  global platform_cts_buffers platform_cts_root
  set block [ord::get_db_block]
  set added 0
  set cut 0
  for {set pass 0} {1} {incr pass} {
    set over {}
    foreach net [sta::find_all_clk_nets] {
      if {[llength [clock_loads $net]] > $limit} {
        lappend over $net
      }
    }
    if {![llength $over]} {
      break
    }
    if {$pass == 4} {
      error "cts: [llength $over] clock nets keep more than $limit loads after four passes"
    }
    foreach net $over {
      set master ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set master [[$iterm getInst] getMaster]
        }
      }
      if {$master eq "" || [$master getName] ni $platform_cts_buffers} {
        set master [[ord::get_db] findMaster $platform_cts_root]
      }
      set loads [clock_loads $net]
      set groups [cut_loads $loads [expr {([llength $loads] + $limit - 1) / $limit}]]
      foreach group $groups {
        set x 0
        set y 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] found pin_x pin_y
          incr x [expr {round($pin_x)}]
          incr y [expr {round($pin_y)}]
        }
        set buffer [odb::dbInst_create $block $master clkbuf_fanout_$added]
        set branch [odb::dbNet_create $block clknet_fanout_$added]
        $branch setSigType CLOCK
        foreach iterm $group {
          set inst [$iterm getInst]
          set held [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $iterm disconnect
          $iterm connect $branch
          $inst setDoNotTouch $held
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr added
      }
      puts "cts: [$net getName] cut from [llength $loads] loads into [llength $groups] groups behind [$master getName]"
      incr cut
    }
  }
  puts "cts: clock nets over the fanout limit of $limit: $cut, cut with $added buffers"
}

repair_clock_fanout $platform_cts_cluster

set_placement_padding -global {*}[cell_padding]
set held [expr {$::env(MACRO_DIODES) ? [lock_loads] : {}}]
detailed_placement
unlock_loads $held
estimate_parasitics -placement
report_cts -out_file $reports/4_1_cts_tree.txt

# ============================================================================
# Constraints with the tree
# ============================================================================

# Port budgets count from the mean register arrival, so the SDC is read
# again on the built tree and the parasitics estimated after its loads
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners 4_1_cts_before_repair

# ============================================================================
# Repair
# ============================================================================

repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION_REPAIR)

set margins $::env(SETUP_MARGIN_CTS)
repair_setup_with_margins $margins -max_utilization $::env(MAX_UTILIZATION_REPAIR) -repair_tns 100

# Hold is repaired with the setup margins still in place, so that the hold
# buffers do not spend them. Delay cells and the weakest buffer serve hold
# repair alone.
unset_dont_use $platform_hold_buffers
repair_scan_hold 4_1_cts $::env(HOLD_SLACK_MARGIN) sg13g2_dlygate4sd1_1 4
repair_setup_with_margins $margins -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION_REPAIR)
set_dont_use $platform_dont_use
if {$capture_hold} {
  repair_capture_hold 4_1_cts $::env(CAPTURE_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN) \
    -max_utilization $::env(MAX_UTILIZATION_REPAIR)
}

set held [expr {$::env(MACRO_DIODES) ? [lock_loads] : {}}]
detailed_placement
unlock_loads $held
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts $margins
report_corners 4_1_cts
finish_stage 4_1_cts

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

# The kit's fanout limit of 8 binds the clock nets too. Without a cluster
# diameter the builder gave the roots of gated trees 16 loads. It puts the
# clock gates on its macro tree, whose clusters are held to 250 um. No
# non-default rule is applied, because repair after the tree can stop on one
# (ODB-0445).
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

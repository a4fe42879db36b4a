# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc is_first_sync_stage {inst} {
  return [regexp {(^|[./])stage1(\$|$)} [plain_name $inst]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ============================================================================
# Spare flip-flops
# ============================================================================

# A spare flip-flop is one of the island table with its clock on a tie net
# and no load on its outputs. A listed flop that is clocked or loaded is a
# chain flop like any other.
proc spare_state {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![tie_driven [$clock getNet]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

# Flip-flop names of the island table
proc spare_flop_table {} {
  if {![info exists ::spare_flop_table]} {
    set ::spare_flop_table [dict create]
    foreach island [spare_islands] {
      foreach cell [spare_cells] {
        lassign $cell role master_name
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL" && [$master isSequential]} {
          dict set ::spare_flop_table [spare_name [lindex $island 0] $role] 1
        }
      }
    }
  }
  return $::spare_flop_table
}

proc spare_listed {inst} {
  return [dict exists [spare_flop_table] [plain_name $inst]]
}

proc is_spare_flop {inst} {
  return [expr {[spare_state $inst] && [spare_listed $inst]}]
}

# ============================================================================
# Swap at the floorplan
# ============================================================================

# Every flop becomes its scan twin, with its enable on scan_en. The scan
# inputs stay open until the chains are stitched after global placement.
proc scan_swap {} {
  scan_replace
  set enable [port_net scan_en]
  set count 0
  foreach inst [scan_flops] {
    [$inst findITerm SCE] connect $enable
    incr count
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
      error "scan: [plain_name $inst] ([$master getName]) has no scan twin"
    }
  }
  puts "scan: $count flops swapped"
}

# ============================================================================
# Stitch after global placement
# ============================================================================

# Serpentine order over horizontal strips, cut into equal chains
proc order_by_location {flops chains} {
  set core [[ord::get_db_block] getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set strip [expr {max(10 * $dbu, int(2.0 * sqrt($area / max(1, [llength $flops]))))}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set row [expr {($y - [$core yMin]) / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set result {}
  set total [llength $ordered]
  for {set c 0} {$c < $chains} {incr c} {
    set first [expr {$c * $total / $chains}]
    set last [expr {($c + 1) * $total / $chains - 1}]
    lappend result [lrange $ordered $first $last]
  }
  return $result
}

# A register without reset has its RESET_B on a tie cell
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  return [expr {![tie_driven [$iterm getNet]]}]
}

# Each chain ends on a register with reset, so that scan_out is known after
# reset in functional mode, and never on a synchroniser's first stage, whose
# output would reach a port through no second stage
proc is_chain_end {inst} {
  return [expr {[has_reset $inst] && ![is_first_sync_stage $inst]}]
}

proc choose_chain_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {[is_chain_end [lindex $chain $i]]} break
  }
  if {$i < 0} {
    error "scan: a chain holds no register with reset outside a synchroniser"
  }
  set last [expr {[llength $chain] - 1}]
  set keep [lindex $chain $i]
  set chain [lreplace $chain $i $i [lindex $chain $last]]
  return [lreplace $chain $last $last $keep]
}

proc connect_chain {index chain} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst Q]
  }

  # The RTL ties the scan output low until stitching
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
}

proc scan_stitch {core_chains fabric_chains} {
  set domains [dict create clk_core {} clk_fabric {}]
  set spares 0
  foreach inst [scan_flops] {
    if {[spare_state $inst]} {
      if {![spare_listed $inst]} {
        error "scan: [plain_name $inst] has a tied clock and no load but is in no island of the table"
      }
      incr spares
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan: [plain_name $inst] is clocked from '$root'"
    }
    dict lappend domains $root $inst
  }
  set index 0
  foreach {clock chains} [list clk_core $core_chains clk_fabric $fabric_chains] {
    foreach chain [order_by_location [dict get $domains $clock] $chains] {
      set chain [choose_chain_end $chain]
      connect_chain $index $chain
      puts "scan: chain $index on $clock, [llength $chain] flops"
      incr index
    }
  }
  if {$spares} {
    puts "scan: $spares spare flops left off the chains"
  }
}

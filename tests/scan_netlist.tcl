# ============================================================================
# scan_netlist.tcl : scan netlist and chain list from a placed database
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow scan.tcl]

set database $::env(SCAN_DB)
set out_dir  $::env(SCAN_OUT)
read_db $database
set block [ord::get_db_block]

# ============================================================================
# Netlist
# ============================================================================

# Fill, tap, decap and antenna cells have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {fill|decap|antenna|tap} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/woodruff_cem_scan.v

# ============================================================================
# Chain trace
# ============================================================================

proc is_through_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# Scan inputs and the scan output reached from a net through buffers and
# inverters, each with its inversion
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $parity]
      } elseif {[is_through_cell $master]} {
        set invert [string match "sg13g2_inv*" [$master getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ $invert}]]
          }
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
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
      return "none"
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return "none"
    }
  }
  return "none"
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_in*" [$bterm getName]]} {
    incr chain_count
  }
}

set list_file [open $out_dir/chains.txt w]
set order_file [open $out_dir/chain_order.txt w]
set errors 0
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set parity 0
  set clocks {}
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "open"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "branch of [llength $loads]"
      break
    }
    lassign [lindex $loads 0] kind target step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $on_chain [$target getId]]} {
      set end "loop"
      break
    }
    dict set on_chain [$target getId] $index
    incr length
    set clock [clock_port [$target findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    puts $order_file "$index [plain_name $target]"
    set net [[$target findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    puts "scan_netlist: chain $index ends at $end after $length flops"
    incr errors
  }
  if {[llength $clocks] != 1} {
    puts "scan_netlist: chain $index is clocked from '$clocks'"
    incr errors
  }
  puts $list_file [format "%d %-10s %5d %d" $index [join $clocks ,] $length $parity]
  puts [format "scan_netlist: chain %d on %s, %d flops%s" $index [join $clocks ,] $length \
    [expr {$parity ? ", inverting" : ""}]]
}
close $list_file
close $order_file

# Every scan flop must sit on a chain, except the spare flops of the island
# table, which are counted against it
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[is_spare_flop $inst]} {
      incr spare_flops
      continue
    }
    incr scan_flops
    if {![dict exists $on_chain [$inst getId]]} {
      puts "scan_netlist: [plain_name $inst] is on no chain"
      incr errors
    }
  }
}
set listed [dict size [spare_flop_table]]
if {$listed || $spare_flops} {
  puts "scan_netlist: $spare_flops spare flops off the chains, $listed in the island table"
  if {$spare_flops != $listed} {
    incr errors
  }
}
puts "scan_netlist: $chain_count chains, [dict size $on_chain] of $scan_flops scan flops on them"
if {$chain_count == 0 || $errors > 0} {
  puts "scan_netlist: FAIL"
  exit 1
}
puts "scan_netlist: done"

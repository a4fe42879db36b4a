# ============================================================================
# check_diode_faults.tcl : routed database with planted diode faults
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
load_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One SRAM input's own diode removed
foreach inst [$block getInsts] {
  if {[string match macro_diode_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    break
  }
}

# An SRAM input whose diodes are taken off its net, and an SRAM load whose
# diodes are replaced by the diode farthest from it. No cell moves, so the
# check judges the diodes where they stand.
proc net_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(MACRO_DIODE_MASTER)} {
      lappend diodes [$iterm getInst]
    }
  }
  return $diodes
}
set input ""
set load ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [net_diodes $net]]} continue
    if {$input eq "" && [$iterm isInputSignal]} {
      set input $net
    } elseif {$load eq "" && [$iterm isOutputSignal]} {
      set load $net
    }
  }
}
foreach diode [net_diodes $input] {
  [$diode findITerm A] disconnect
}
lassign [[lindex [net_diodes $load] 0] getLocation] load_x load_y
set far ""
set farthest 0
foreach inst [$block getInsts] {
  if {![string match macro_diode_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $load_x) + abs($y - $load_y) > $farthest} {
    set farthest [expr {abs($x - $load_x) + abs($y - $load_y)}]
    set far $inst
  }
}
foreach diode [net_diodes $load] {
  [$diode findITerm A] disconnect
}
[$far findITerm A] disconnect
[$far findITerm A] connect $load

write_db $::env(FAULTY_DB)

# ============================================================================
# check_floorplan_faults.tcl : placed database with planted floorplan faults
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
load_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Pipeline 0 coefficient SRAM turned to face away from its pipeline
foreach inst [$block getInsts] {
  if {[regexp {g_pipeline\[0\][./]u_pipeline[./]u_coefficient_ram[./]u_macro$} [plain_name $inst]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# A drive pin moved to the east edge
set pin [lindex [[$block findBTerm "drive_i\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top

# Chain 3 broken at its tenth flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set i 0} {$i < 10} {incr i} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm Q] getNet]
}
[$flop findITerm SCD] disconnect

# Chain 5 ending on a register whose reset is tied off
proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set tie ""
foreach inst [scan_flops] {
  if {![has_reset $inst] && ![is_spare_flop $inst]} {
    set tie [[$inst findITerm RESET_B] getNet]
    break
  }
}
set flop [output_driver [[$block findBTerm "scan_out\[5\]"] getNet]]
while {[[$flop getMaster] findMTerm SCD] eq "NULL"} {
  set flop [output_driver [[$flop findITerm A] getNet]]
}
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect $tie

# One cell off the ground net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    [$inst findITerm VSS] disconnect
    break
  }
}

# ============================================================================
# Spare cells
# ============================================================================

# Spares are dont_touch, which odb enforces on every connection and move, so
# each fault clears the flag and sets it back
proc with_touch {objects body} {
  set held {}
  foreach object $objects {
    lappend held [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
}

set islands [spare_islands]
if {[llength $islands]} {
  set first  [lindex $islands 0 0]
  set second [lindex $islands [expr {1 % [llength $islands]}] 0]
  set third  [lindex $islands [expr {2 % [llength $islands]}] 0]

  # A spare flip-flop whose output drives a new load, on no chain
  set flop [$block findInst [spare_name $first flop0]]
  set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_spare_load]
  set net [odb::dbNet_create $block fault_spare_load]
  with_touch [list $flop] {
    [$flop findITerm Q] connect $net
  }
  [$load findITerm A] connect $net
  [$load findITerm VDD] connect [$block findNet VDD]
  [$load findITerm VSS] connect [$block findNet VSS]
  $load setLocation {*}[$flop getLocation]
  $load setPlacementStatus PLACED

  # A spare gate input off its tie
  set gate [$block findInst [spare_name $second nand0]]
  set input [$gate findITerm A]
  with_touch [list $gate [$input getNet]] {
    $input disconnect
  }

  # A spare gate two rows above its island
  set moved [$block findInst [spare_name $third xor0]]
  with_touch [list $moved] {
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation $x [expr {$y + 2 * [[$moved getMaster] getHeight]}]
    $moved setPlacementStatus FIRM
  }
}

# ============================================================================
# Diodes at the SRAMs
# ============================================================================

# One SRAM input's own diode removed
if {$::env(MACRO_DIODES)} {
  foreach inst [$block getInsts] {
    if {[string match macro_diode_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

write_db $::env(FAULTY_DB)

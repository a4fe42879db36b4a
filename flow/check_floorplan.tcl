# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
load_views
read_db $::env(CHECK_DB)
source $platform_rc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set halo   [expr {$::env(MACRO_HALO) * $dbu}]
set gap    [expr {$::env(COEFFICIENT_GAP) * $dbu}]
set failed 0

proc verdict {ok item detail} {
  puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failed
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# A globally placed database is legalized in memory, so that halos,
# utilization and the rails are judged on the cells' final rows
if {[catch {check_placement} message]} {
  puts "NOTE  legalized in memory: $message"
  set_placement_padding -global {*}[cell_padding]
  detailed_placement
}

# ============================================================================
# Routing and grid layers
# ============================================================================

verdict [expr {$platform_signal_layers eq {Metal2 Metal5}}] signal_layers $platform_signal_layers
verdict [expr {$platform_grid_layers eq {Metal1 TopMetal1}}] grid_layers $platform_grid_layers
set fastroute [exec cat $platform_fastroute]
verdict [regexp {set_routing_layers -signal Metal2-Metal5} $fastroute] route_layers \
  "global routing set to Metal2-Metal5"

set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $grid_layers} {
        lappend grid_layers [$layer getName]
      }
    }
  }
}
set allowed {Metal1 Via1 Via2 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}
set foreign {}
foreach layer $grid_layers {
  if {$layer ni $allowed} {
    lappend foreign $layer
  }
}
verdict [expr {[llength $grid_layers] && ![llength $foreign]}] grid_shapes \
  "layers [lsort $grid_layers][expr {[llength $foreign] ? ", not allowed: $foreign" : ""}]"

# ============================================================================
# Utilization
# ============================================================================

# The band holds after global placement. On a database with a clock tree and
# repair cells the figure is reported only.
set clock_tree 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set clock_tree 1
    break
  }
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {![regexp {sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $size}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
set target $::env(TARGET_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
if {$clock_tree} {
  puts [format "NOTE  %-24s %.1f%% with the clock tree, the band of %s +- %s is judged after global placement" \
    utilization $utilization $target $tolerance]
} else {
  verdict [expr {abs($utilization - $target) <= $tolerance}] utilization \
    [format "%.1f%% (target %s +- %s)" $utilization $target $tolerance]
}

# ============================================================================
# Macros
# ============================================================================

# Expected place of each SRAM: core x offset (um), row and orientation
set west        $::env(MACRO_X_WEST)
set east        $::env(MACRO_X_EAST)
set coefficient $::env(MACRO_X_COEFFICIENT)
set macro_plan [list \
  [list {u_klystron[./]u_table[./]u_macro}                              RM_IHPSG13_1P_512x32_c2_bm_bist $west        above  R0 S] \
  [list {g_pipeline\[0\][./]u_pipeline[./]u_waveguide_ram[./]u_macro}   RM_IHPSG13_2P_256x32_c2_bm_bist $west        top    R0 S] \
  [list {g_pipeline\[0\][./]u_pipeline[./]u_circulator_ram[./]u_macro}  RM_IHPSG13_2P_256x32_c2_bm_bist $east        top    R0 S] \
  [list {g_pipeline\[1\][./]u_pipeline[./]u_waveguide_ram[./]u_macro}   RM_IHPSG13_2P_256x32_c2_bm_bist $west        bottom MX N] \
  [list {g_pipeline\[1\][./]u_pipeline[./]u_circulator_ram[./]u_macro}  RM_IHPSG13_2P_256x32_c2_bm_bist $east        bottom MX N] \
  [list {g_pipeline\[0\][./]u_pipeline[./]u_coefficient_ram[./]u_macro} RM_IHPSG13_1P_64x64_c2_bm_bist  $coefficient above  MX N] \
  [list {g_pipeline\[1\][./]u_pipeline[./]u_coefficient_ram[./]u_macro} RM_IHPSG13_1P_64x64_c2_bm_bist  $coefficient below  R0 S] \
]
set centre [expr {([$core yMin] + [$core yMax]) / 2.0}]
set tolerance_dbu [expr {1.0 * $dbu}]

# Side of the macro that holds its signal pins, from the LEF and orientation
proc pin_side {inst} {
  set box [$inst getBBox]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    set total [expr {$total + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set mean [expr {$total / $count}]
  return [expr {$mean < ([$box yMin] + [$box yMax]) / 2.0 ? "S" : "N"}]
}

set macros {}
foreach entry $macro_plan {
  lassign $entry pattern master x_offset row orientation facing
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master &&
        [regexp "(^|\[./\])${pattern}\$" [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 macro "$pattern: [llength $found] instances of $master"
    continue
  }
  set inst [lindex $found 0]
  lappend macros $inst
  set box [$inst getBBox]
  switch $row {
    top    { set expected_y [expr {[$core yMax] - [$box getDY]}] }
    bottom { set expected_y [$core yMin] }
    above  { set expected_y [expr {$centre + $gap / 2.0}] }
    below  { set expected_y [expr {$centre - $gap / 2.0 - [$box getDY]}] }
  }
  set expected_x [expr {[$core xMin] + $x_offset * $dbu}]
  set name [plain_name $inst]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_legal \
    "$name inside the core, [$inst getPlacementStatus]"
  verdict [expr {abs([$box xMin] - $expected_x) <= $tolerance_dbu &&
                 abs([$box yMin] - $expected_y) <= $tolerance_dbu}] macro_place \
    "$name at ([um [expr {[$box xMin] - [$core xMin]}]], [um [expr {[$box yMin] - [$core yMin]}]]) in the core, $row"
  verdict [expr {[$inst getOrient] eq $orientation}] macro_orientation "$name [$inst getOrient], expected $orientation"
  set side [pin_side $inst]
  verdict [expr {$side eq $facing}] macro_pins "$name pins face $side, expected $facing"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $macros} {
    verdict 0 macro "[plain_name $inst] is not in the plan"
  }
}

# ============================================================================
# Halos and the coefficient gap
# ============================================================================

proc distance {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {max($dx, $dy)}]
}

set coefficients {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend coefficients $inst
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    set space [distance [$a getBBox] [$b getBBox]]
    if {$a in $coefficients && $b in $coefficients} {
      verdict [expr {abs($space - $gap) <= 0.05 * $dbu}] coefficient_gap "[um $space] um between the coefficient SRAMs"
    } else {
      verdict [expr {$space >= $halo}] macro_spacing "[um $space] um, [plain_name $a] to [plain_name $b]"
    }
  }
}

if {[llength $coefficients] == 2} {
  lassign $coefficients a b
  set low  [expr {[[$a getBBox] yMin] < [[$b getBBox] yMin] ? $a : $b}]
  set high [expr {$low eq $a ? $b : $a}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] <= [[$low getBBox] yMax] && [$box yMax] >= [[$high getBBox] yMin] &&
        [$box xMin] <= [[$low getBBox] xMin] && [$box xMax] >= [[$low getBBox] xMax]} {
      set covered 1
    }
  }
  verdict $covered gap_blockage "hard placement blockage over the coefficient gap"
}

# Standard cells clear of every halo
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [plain_name $inst]]
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      set example "[plain_name $inst] near $name"
      break
    }
  }
}
verdict [expr {$intruders == 0}] halos "$intruders cells inside a ${::env(MACRO_HALO)} um halo $example"

# ============================================================================
# Pins
# ============================================================================

proc macro_box {pattern} {
  foreach inst $::macros {
    if {[regexp $pattern [plain_name $inst]]} {
      return [$inst getBBox]
    }
  }
  error "no macro $pattern"
}

set north_west [macro_box {g_pipeline\[0\][./]u_pipeline[./]u_waveguide_ram}]
set north_east [macro_box {g_pipeline\[0\][./]u_pipeline[./]u_circulator_ram}]
set south_east [macro_box {g_pipeline\[1\][./]u_pipeline[./]u_circulator_ram}]

# Edge and span for each port group: edge, low and high coordinate along it
set pin_plan [list \
  {drive_*}                                   [list W [expr {$centre - 150 * $dbu}] $centre] \
  {emu0_*}                                    [list E $centre [expr {[$north_east yMin] - $halo}]] \
  {emu1_*}                                    [list E [expr {[$south_east yMax] + $halo}] $centre] \
  {ahb_* clk_* rst_* scan_* test_mode}        [list N [$north_west xMax] [$north_east xMin]] \
]

proc pin_edge {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return W }
  if {[$box xMax] >= [$die xMax]} { return E }
  if {[$box yMin] <= [$die yMin]} { return S }
  if {[$box yMax] >= [$die yMax]} { return N }
  return inside
}

set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set rule ""
  foreach {patterns span} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule $span
      }
    }
  }
  set pins [$bterm getBPins]
  if {$rule eq "" || ![llength $pins]} {
    lappend misplaced "$name (no rule or no pin)"
    continue
  }
  lassign $rule edge low high
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set along [expr {$edge in {W E} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
  if {[pin_edge $box] ne $edge || $along < $low || $along > $high || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend misplaced "$name ([pin_edge $box] [um $along] $layer)"
  }
}
verdict [expr {![llength $misplaced]}] pin_sides "$ports ports, misplaced: [lrange $misplaced 0 4]"

# Supply pins on TopMetal1 alone
foreach net {VDD VSS} {
  set layers {}
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach bterm [$supply getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  verdict [expr {[llength $layers] && [lsort -unique $layers] eq "TopMetal1"}] supply_pins \
    "$net pins on [lsort -unique $layers]"
}

# ============================================================================
# Supplies
# ============================================================================

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend open_supplies "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open_supplies]}] supply_nets \
  "[llength $open_supplies] supply pins off VDD and VSS [lrange $open_supplies 0 2]"

foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -error_file $::env(REPORTS)/check_power_grid_$net.rpt} message]
  verdict [expr {$status == 0}] grid_$net [expr {$status ? $message : "every instance reaches the grid"}]
}

# ============================================================================
# Scan chains
# ============================================================================

# Loads of a net, looking through buffers inserted by repair
proc scan_loads {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next $pin]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL" && [reaches_port $next $port]} {
        return 1
      }
    }
  }
  return 0
}

# Spare flip-flops are set apart by their tied state and the island table
set flops {}
set spare_flops {}
foreach inst [scan_flops] {
  if {[is_spare_flop $inst]} {
    lappend spare_flops $inst
  } else {
    lappend flops $inst
  }
}
array set on_chain {}
set chains 0
set chain_count [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_FABRIC)}]
for {set index 0} {$index < $chain_count} {incr index} {
  set clock [expr {$index < $::env(SCAN_CHAINS_CORE) ? "clk_core" : "clk_fabric"}]
  set port_in [$block findBTerm "scan_in\[$index\]"]
  if {$port_in eq "NULL" || [$port_in getNet] eq "NULL"} {
    verdict 0 scan_chain "scan_in\[$index\] missing"
    continue
  }
  set net [$port_in getNet]
  set length 0
  set problem ""
  set last ""
  while {1} {
    set next [scan_loads $net SCD]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      set problem "forks after $length flops"
      break
    }
    set last [lindex $next 0]
    if {[info exists on_chain($last)]} {
      set problem "[plain_name $last] is on two chains"
      break
    }
    set on_chain($last) $index
    set root [clock_root [$last findITerm CLK]]
    if {$root ne $clock} {
      set problem "[plain_name $last] is clocked from $root"
      break
    }
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[plain_name $last] has no output"
      break
    }
  }
  if {$problem eq "" && ($last eq "" || ![reaches_port $net "scan_out\[$index\]"])} {
    set problem "does not reach scan_out\[$index\]"
  }
  if {$problem eq "" && [is_first_sync_stage $last]} {
    set problem "ends on the synchroniser stage [plain_name $last]"
  }
  verdict [expr {$problem eq ""}] scan_chain "chain $index on $clock, $length flops $problem"
  if {$last ne ""} {
    verdict [has_reset $last] scan_end "chain $index ends on [plain_name $last]"
  }
  if {$problem eq ""} {
    incr chains
  }
}
verdict [expr {$chains == $chain_count}] scan_chains "$chains of $chain_count chains whole"
verdict [expr {[array size on_chain] == [llength $flops]}] scan_coverage \
  "[array size on_chain] of [llength $flops] scan flops on a chain"
set islands [spare_islands]
if {[llength $islands]} {
  set listed [dict size [spare_flop_table]]
  verdict [expr {$listed && [llength $spare_flops] == $listed}] scan_spares \
    "[llength $spare_flops] spare flops off the chains, $listed in the island table"
}

set plain_flops 0
set enable [[$block findBTerm scan_en] getNet]
set free_enables 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    incr plain_flops
  }
}
foreach inst $flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    incr free_enables
  } elseif {$net ne $enable} {
    # Repair may buffer the enable, or delay it for hold
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set reached 0
    while {$driver ne "" && [$driver findITerm A] ne "NULL"} {
      set input [[$driver findITerm A] getNet]
      if {$input eq $enable} {
        set reached 1
        break
      }
      set driver ""
      if {$input eq "NULL"} break
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {!$reached} {
      incr free_enables
    }
  }
}
verdict [expr {$plain_flops == 0}] scan_flops "$plain_flops flops without scan"
verdict [expr {$free_enables == 0}] scan_enable "$free_enables scan enables off scan_en"

# ============================================================================
# Spare cells
# ============================================================================

# Island cells are looked up by the table's names, and their masters, places,
# ties and loads are then checked against the table
set spare_named {}
foreach inst [$block getInsts] {
  if {[string match spare_* [plain_name $inst]]} {
    lappend spare_named $inst
  }
}

# Ties of one island, each holding the inputs of whole cells up to the limit
proc spare_tie_count {cells limit} {
  set ties 0
  set tied $limit
  foreach cell $cells {
    set pins [llength [spare_inputs [[ord::get_db] findMaster [lindex $cell 1]]]]
    if {$tied + $pins > $limit} {
      incr ties
      set tied 0
    }
    incr tied $pins
  }
  return $ties
}

proc box_um {x y} {
  return "([um [expr {$x - [$::core xMin]}]], [um [expr {$y - [$::core yMin]}]])"
}

if {![llength $islands] && ![llength $spare_named]} {
  puts "NOTE  no spare-cell islands in the design or the table"
} elseif {![llength $islands]} {
  verdict 0 spare_mix "[llength $spare_named] cells named as spares, but the island table is empty"
} elseif {![info exists ::env(SPARE_MIX)] || ![info exists ::env(SPARE_TIE_LOADS)]} {
  verdict 0 spare_mix "SPARE_ISLANDS is set without SPARE_MIX and SPARE_TIE_LOADS"
} else {
  lassign $platform_tie_low tie_master tie_pin
  set cells [spare_cells]
  set tie_limit $::env(SPARE_TIE_LOADS)
  set tie_count [spare_tie_count $cells $tie_limit]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Members and ties of each island
  set expected [dict create]
  set members [dict create]
  set ties [dict create]
  set missing {}
  foreach island $islands {
    set name [lindex $island 0]
    dict set members $name {}
    dict set ties $name {}
    foreach cell $cells {
      lassign $cell role master
      set full [spare_name $name $role]
      dict set expected $full $master
      set inst [$block findInst $full]
      if {$inst eq "NULL"} {
        lappend missing $full
      } else {
        dict lappend members $name $inst
      }
    }
    for {set index 0} {$index < $tie_count} {incr index} {
      set full [spare_name $name tie$index]
      dict set expected $full $tie_master
      set inst [$block findInst $full]
      if {$inst eq "NULL"} {
        lappend missing $full
      } else {
        dict lappend ties $name $inst
      }
    }
  }
  set extra {}
  foreach inst $spare_named {
    if {![dict exists $expected [plain_name $inst]]} {
      lappend extra [plain_name $inst]
    }
  }
  set found_cells 0
  set found_ties 0
  set found_islands 0
  dict for {name list} $members {
    incr found_cells [llength $list]
    incr found_ties [llength [dict get $ties $name]]
    if {[llength $list]} {
      incr found_islands
    }
  }

  # Count and mix
  set wrong {}
  foreach island $islands {
    set name [lindex $island 0]
    set want [dict create $tie_master $tie_count]
    foreach cell $cells {
      dict incr want [lindex $cell 1]
    }
    set have [dict create]
    foreach inst [concat [dict get $members $name] [dict get $ties $name]] {
      dict incr have [[$inst getMaster] getName]
    }
    dict for {master count} [dict merge [dict map {key value} $have {set value 0}] $want] {
      set got [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
      if {$got != $count} {
        lappend wrong "$name $got of $count $master"
      }
    }
  }
  set problems [concat $wrong [lmap name $missing {string cat $name " missing"}] \
                  [lmap name $extra {string cat $name " not in the table"}]]
  verdict [expr {![llength $problems]}] spare_mix \
    "[llength $islands] islands of [llength $cells] cells and $tie_count ties, [llength $problems] differences [lrange $problems 0 2]"
  verdict [expr {$found_islands == [llength $islands] && ![llength $missing] && ![llength $extra]}] spare_count \
    "$found_islands of [llength $islands] islands, $found_cells of [expr {[llength $islands] * [llength $cells]}] cells,\
     $found_ties of [expr {[llength $islands] * $tie_count}] ties"

  # Each island at its point, in two rows with the placement padding between
  # neighbouring cells
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign $::env(PLACE_PADDING) pad_left pad_right
  set pad_left [expr {$pad_left * $site_width}]
  set pad_right [expr {$pad_right * $site_width}]
  set off {}
  foreach island $islands {
    lassign $island name x y
    set x [expr {[$core xMin] + round($x * $dbu)}]
    set y [expr {[$core yMin] + round($y * $dbu)}]
    set rows [dict create $y {} [expr {$y + $row_height}] {}]
    set insts [concat [dict get $members $name] [dict get $ties $name]]
    if {![llength $insts]} {
      lappend off "$name empty"
      continue
    }
    foreach inst $insts {
      set box [$inst getBBox]
      if {![dict exists $rows [$box yMin]]} {
        lappend off "[plain_name $inst] at [box_um [$box xMin] [$box yMin]]"
        continue
      }
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [plain_name $inst]]
    }
    dict for {row spans} $rows {
      set edge [expr {$x + $pad_left}]
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right cell
        if {$left != $edge} {
          lappend off "$cell at [box_um $left $row]"
        }
        set edge [expr {$right + $pad_right + $pad_left}]
      }
    }
  }
  verdict [expr {![llength $off]}] spare_points \
    "[llength $islands] islands, each in two padded rows from its point, [llength $off] off [lrange $off 0 2]"

  # Inputs on ties of their own island
  set inputs 0
  set untied {}
  foreach island $islands {
    set name [lindex $island 0]
    set own [dict get $ties $name]
    foreach inst [dict get $members $name] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getIoType] eq "OUTPUT"} continue
        incr inputs
        set driver ""
        if {[$iterm getNet] ne "NULL"} {
          foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
              set driver [$candidate getInst]
            }
          }
        }
        if {$driver eq "" || $driver ni $own || [[$driver getMaster] getName] ne $tie_master} {
          lappend untied "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
      }
    }
    foreach tie $own {
      set net [[$tie findITerm $tie_pin] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          incr loads
          if {[$iterm getInst] ni [dict get $members $name]} {
            lappend untied "[plain_name $tie] drives [plain_name [$iterm getInst]]"
          }
        }
      }
      if {$net eq "NULL" || $loads > $tie_limit || [llength [$net getBTerms]]} {
        lappend untied "[plain_name $tie] with $loads loads"
      }
    }
  }
  verdict [expr {$inputs && ![llength $untied]}] spare_inputs \
    "$inputs spare inputs on ties of their islands, at most $tie_limit a tie, [llength $untied] not [lrange $untied 0 2]"

  # Outputs open
  set outputs 0
  set loaded {}
  dict for {name list} $members {
    foreach inst $list {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        if {$loads} {
          lappend loaded "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  verdict [expr {$found_cells && ![llength $loaded]}] spare_outputs \
    "$outputs spare outputs, [llength $loaded] loaded [lrange $loaded 0 2]"

  # Flip-flops off the chains and the clock trees
  set spare_count 0
  set clocked {}
  dict for {name list} $members {
    foreach inst $list {
      if {![[$inst getMaster] isSequential]} continue
      incr spare_count
      set clock [[$inst findITerm CLK] getNet]
      if {[info exists on_chain($inst)]} {
        lappend clocked "[plain_name $inst] on chain $on_chain($inst)"
      } elseif {![tie_driven $clock] || [$clock getSigType] eq "CLOCK" || [clock_root [$inst findITerm CLK]] ne ""} {
        lappend clocked "[plain_name $inst] clocked"
      }
    }
  }
  verdict [expr {$spare_count && ![llength $clocked]}] spare_flops \
    "$spare_count spare flip-flops, [llength $clocked] on a chain or a clock tree [lrange $clocked 0 2]"

  # Masters and status
  set status {}
  foreach island $islands {
    set name [lindex $island 0]
    foreach inst [concat [dict get $members $name] [dict get $ties $name]] {
      set cell [plain_name $inst]
      set master [[$inst getMaster] getName]
      if {$master ne [dict get $expected $cell]} {
        lappend status "$cell is $master"
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend status "$cell [$inst getPlacementStatus]"
      }
      set held [expr {![[$inst getMaster] isSequential] || $clock_tree}]
      if {[$inst isDoNotTouch] != $held} {
        lappend status "$cell dont_touch [$inst isDoNotTouch]"
      }
    }
    foreach tie [dict get $ties $name] {
      set net [[$tie findITerm $tie_pin] getNet]
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        lappend status "net [$net getName] not dont_touch"
      }
    }
  }
  verdict [expr {$found_cells && ![llength $status]}] spare_masters \
    "masters as in the table, FIRM, dont_touch on gates, ties and tie nets,\
     on flip-flops [expr {$clock_tree ? "too (clock tree built)" : "not yet (no clock tree)"}], [llength $status] differ [lrange $status 0 2]"

  # Area against the table's masters
  set area 0.0
  set planned 0.0
  dict for {cell master} $expected {
    set master [[ord::get_db] findMaster $master]
    set planned [expr {$planned + double([$master getWidth]) * [$master getHeight]}]
    set inst [$block findInst $cell]
    if {$inst ne "NULL"} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set area [expr {$area / $dbu / $dbu}]
  set planned [expr {$planned / $dbu / $dbu}]
  verdict [expr {abs($area - $planned) < 0.01}] spare_area \
    [format "%.2f um2 (table %.2f um2), %.2f um2 an island, %.2f%% of the standard-cell area" \
      $area $planned [expr {$area / [llength $islands]}] [expr {100.0 * $area * $dbu * $dbu / $cell_area}]]

  # Reach, from each standard cell's centre to the nearest island's centre
  set centres {}
  foreach island $islands {
    set name [lindex $island 0]
    set insts [concat [dict get $members $name] [dict get $ties $name]]
    if {![llength $insts]} continue
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list $name [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set reach 0.0
  set far ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {sg13g2_(fill|decap|tap)} [$master getName]] ||
        [dict exists $expected [plain_name $inst]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    set island ""
    foreach centre $centres {
      lassign $centre name cx cy
      set squared [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
      if {$squared < $nearest} {
        set nearest $squared
        set island $name
      }
    }
    if {$nearest > $reach} {
      set reach $nearest
      set far "[plain_name $inst] to $island"
    }
  }
  set reach [expr {sqrt($reach) / $dbu}]
  if {![llength $centres]} {
    verdict 0 spare_reach "no island in the design"
  } elseif {![info exists ::env(SPARE_REACH)]} {
    verdict 0 spare_reach [format "%.1f um, %s, but SPARE_REACH is not set" $reach $far]
  } else {
    verdict [expr {$reach <= $::env(SPARE_REACH)}] spare_reach \
      [format "%.1f um (limit %s um), %s" $reach $::env(SPARE_REACH) $far]
  }
}

# ============================================================================
# Antenna diodes at the SRAMs
# ============================================================================

# Repair moves the diodes between nets up to global routing, so they are
# judged on a routed database, where CHECK_DIODES is 1: every SRAM input has
# a diode or the output of a tie cell on its net within its reach, and every
# cell input that an SRAM output drives a diode
proc nearest_diode {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set ties [list [lindex $::platform_tie_low 0] [lindex $::platform_tie_high 0]]
  set nearest Inf
  foreach other [[$iterm getNet] getITerms] {
    set master [[[$other getInst] getMaster] getName]
    if {$master ne $::env(MACRO_DIODE_MASTER) && !($master in $ties && [$other isOutputSignal])} continue
    set pin [$other getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2.0 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2.0 - $y)}]
    set nearest [expr {min($nearest, $distance / $::dbu)}]
  }
  return $nearest
}

# Each SRAM input's own cell, fixed at the floorplan: its diode, named by the
# SRAM's place in name order and the pin's among its master's terminals, or
# its tie cell, within reach of the pin whatever net it is on
if {$::env(MACRO_DIODES)} {
  set ties [list [lindex $platform_tie_low 0] [lindex $platform_tie_high 0]]
  set srams [lsort [lmap inst $macros {$inst getName}]]
  set count 0
  set worst 0.0
  set missing {}
  foreach name $srams {
    set inst [$block findInst $name]
    set index 0
    foreach mterm [[$inst getMaster] getMTerms] {
      set iterm [$inst getITerm $mterm]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        incr count
        set cell [$block findInst "macro_diode_[lsearch -exact $srams $name]_$index"]
        if {$cell eq "NULL" && [llength [$net getITerms]] == 2} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $ties} {
              set cell [$other getInst]
            }
          }
        }
        set pin [$iterm getBBox]
        if {$cell eq "NULL" || [$cell getPlacementStatus] ni {FIRM LOCKED COVER}} {
          lappend missing "[plain_name $inst]/[$mterm getName]"
        } else {
          set box [$cell getBBox]
          set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) +
                               abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax])) / 2.0 / $dbu}]
          if {$distance > $::env(MACRO_DIODE_REACH)} {
            lappend missing "[plain_name $inst]/[$mterm getName]"
          }
          set worst [expr {max($worst, $distance)}]
        }
      }
      incr index
    }
  }
  verdict [expr {$count && ![llength $missing]}] macro_diode_cells \
    [format "%d SRAM inputs, own fixed cell at most %.1f um away (limit %s um), %d without: %s" \
      $count $worst $::env(MACRO_DIODE_REACH) [llength $missing] [lrange $missing 0 2]]
}

if {![info exists ::env(CHECK_DIODES)] || !$::env(CHECK_DIODES)} {
  puts "NOTE  diodes on the SRAM nets are judged on a routed database (CHECK_DIODES = 1)"
} else {
  set sram_inputs {}
  set sram_loads {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        lappend sram_inputs $iterm
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::env(MACRO_DIODE_MASTER)} {
          lappend sram_loads $load
        }
      }
    }
  }
  foreach item {macro_diode_inputs macro_diode_loads} pins [list $sram_inputs $sram_loads] \
    reach [list $::env(MACRO_DIODE_REACH) $::env(MACRO_DIODE_LOAD_REACH)] {
    set worst 0.0
    set missing {}
    foreach iterm $pins {
      set distance [nearest_diode $iterm]
      if {$distance > $reach} {
        lappend missing "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      } else {
        set worst [expr {max($worst, $distance)}]
      }
    }
    verdict [expr {[llength $pins] && ![llength $missing]}] $item \
      [format "%d pins, nearest diffusion at most %.1f um (limit %s um), %d without: %s" \
        [llength $pins] $worst $reach [llength $missing] [lrange $missing 0 2]]
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Every object query of the SDC must match something
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [strict_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
foreach mode {func} {
  read_sdc $::env(PROJECT_ROOT)/constraints/woodruff_cem_$mode.sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename strict_$command $command
}
verdict [expr {![llength $empty_queries]}] sdc_matches "[llength $empty_queries] queries match nothing [lrange $empty_queries 0 2]"

# Inputs bounded by set_max_delay alone are asynchronous and carry no input
# delay on purpose
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set constraints [string map [list "\\\n" " "] [exec cat $written]]
set asynchronous [regexp -all -inline -line {^set_max_delay .*-from +\[get_ports +\{?([^\]\}]+)\}?\]} $constraints]
file delete $written

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set lines {}
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [lsearch -exact $asynchronous $line] >= 0} continue
  if {[regexp {input ports? missing set_input_delay} $line]} continue
  lappend lines $line
}

# Pins of spare flip-flops are unclocked on purpose. They are dropped, and so
# is a warning that lists no other pin.
set spare_pins [dict create]
foreach inst $spare_flops {
  foreach iterm [$inst getITerms] {
    dict set spare_pins "[plain_name $inst]/[[$iterm getMTerm] getName]" 1
  }
}
set findings {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[dict exists $spare_pins $line]} continue
  if {[regexp {^(Warning|Error):} $line]} {
    set listed 0
    set spares 0
    for {set next [expr {$index + 1}]} {$next < [llength $lines]} {incr next} {
      set item [lindex $lines $next]
      if {[regexp {^(Warning|Error):} $item]} break
      incr listed
      incr spares [dict exists $spare_pins $item]
    }
    if {$listed && $spares == $listed} continue
  }
  lappend findings $line
}
verdict [expr {![llength $findings]}] constrained "check_setup: [lrange $findings 0 5]"

# ============================================================================
# Verdict
# ============================================================================

if {$failed} {
  puts "check_floorplan: FAIL ($failed)"
  exit 1
}
puts "check_floorplan: PASS"

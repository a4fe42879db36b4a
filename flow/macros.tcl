# ============================================================================
# macros.tcl : SRAM placement along the data flow
# ============================================================================

# Every SRAM has its signal pins on its lower long edge. R0 faces them south,
# MX north. Places are in core coordinates (um): the lower-left corner after
# orientation, with "top" meaning flush with the core's upper edge.

set west        $::env(MACRO_X_WEST)
set east        $::env(MACRO_X_EAST)
set coefficient $::env(MACRO_X_COEFFICIENT)

set macro_plan [list \
  [list {u_klystron[./]u_table[./]u_macro} \
        RM_IHPSG13_1P_512x32_c2_bm_bist  $west         centre_above  R0] \
  [list {g_pipeline\[0\][./]u_pipeline[./]u_waveguide_ram[./]u_macro} \
        RM_IHPSG13_2P_256x32_c2_bm_bist  $west         top           R0] \
  [list {g_pipeline\[0\][./]u_pipeline[./]u_circulator_ram[./]u_macro} \
        RM_IHPSG13_2P_256x32_c2_bm_bist  $east         top           R0] \
  [list {g_pipeline\[1\][./]u_pipeline[./]u_waveguide_ram[./]u_macro} \
        RM_IHPSG13_2P_256x32_c2_bm_bist  $west         bottom        MX] \
  [list {g_pipeline\[1\][./]u_pipeline[./]u_circulator_ram[./]u_macro} \
        RM_IHPSG13_2P_256x32_c2_bm_bist  $east         bottom        MX] \
  [list {g_pipeline\[0\][./]u_pipeline[./]u_coefficient_ram[./]u_macro} \
        RM_IHPSG13_1P_64x64_c2_bm_bist   $coefficient  centre_above  MX] \
  [list {g_pipeline\[1\][./]u_pipeline[./]u_coefficient_ram[./]u_macro} \
        RM_IHPSG13_1P_64x64_c2_bm_bist   $coefficient  centre_below  R0] \
]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre [expr {($core_y + $core_top) / 2.0}]
set half_gap [expr {$::env(COEFFICIENT_GAP) / 2.0}]

set placed {}
foreach entry $macro_plan {
  lassign $entry pattern master x_offset row orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])${pattern}\$" [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern ($master) matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  switch $row {
    top          { set y [expr {$core_top - $height}] }
    bottom       { set y $core_y }
    centre_above { set y [expr {$centre + $half_gap}] }
    centre_below { set y [expr {$centre - $half_gap - $height}] }
  }
  set x [expr {$core_x + $x_offset}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} {
    error "macros: [$inst getName] has no place in the plan"
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

# The coefficient SRAMs stand back to back with only the gap between their
# pinless edges, which a hard blockage keeps free of cells
set coefficients {}
foreach inst $placed {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend coefficients [$inst getBBox]
  }
}
lassign $coefficients first second
if {[$first yMin] > [$second yMin]} {
  lassign [list $second $first] first second
}
set gap_blockage [odb::dbBlockage_create $block [$first xMin] [$first yMax] [$first xMax] [$second yMin]]

# Rows end one halo short of every SRAM, and a hard blockage over the same
# ring keeps global placement out of it too
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Edge strips beside the corner SRAMs
# The strip between a corner SRAM's halo and the west or east core edge is
# narrower than a halo, and a cell placed there stands beyond the reach of
# every spare island. With MACRO_EDGE_BLOCKAGE it takes no cells.
if {$::env(MACRO_EDGE_BLOCKAGE)} {
  foreach inst $placed {
    set box [$inst getBBox]
    set bottom [expr {max([$core yMin], [$box yMin] - $halo)}]
    set top [expr {min([$core yMax], [$box yMax] + $halo)}]
    if {$bottom > [$core yMin] && $top < [$core yMax]} continue
    set west_edge [expr {[$box xMin] - $halo}]
    set east_edge [expr {[$box xMax] + $halo}]
    if {$west_edge > [$core xMin] && $west_edge - [$core xMin] <= $halo} {
      odb::dbBlockage_create $block [$core xMin] $bottom $west_edge $top
    }
    if {$east_edge < [$core xMax] && [$core xMax] - $east_edge <= $halo} {
      odb::dbBlockage_create $block $east_edge $bottom [$core xMax] $top
    }
  }
}

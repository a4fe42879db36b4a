# ============================================================================
# compact_config.mk : flow settings of the compact derivative
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Rounded up to 3,709 sites by 314 rows, fixed before the first placement
export CORE_WIDTH  = 1780.3
export CORE_HEIGHT = 1186.9

# The circulators stand 60 um from the east edge, as the west SRAMs do from
# the west edge
export MACRO_X_WEST        = 60
export MACRO_X_EAST        = 1017.49
export MACRO_X_COEFFICIENT = 736.5

# The north gap is 254.66 um for 112 pins, so they stand four Metal4 tracks
# (1.92 um) apart
export NORTH_PIN_SPAN = 772.83 1007.49
export PIN_DISTANCE   = 1.9

export TARGET_UTILIZATION    = 60
export UTILIZATION_TOLERANCE = 3

# Diffusions at the SRAM inputs and diodes at their loads, and no cells in
# the edge strips beside the corner SRAMs, from release 2.2
export MACRO_DIODES        = 1
export MACRO_EDGE_BLOCKAGE = 1

# ============================================================================
# Placement
# ============================================================================

# With a site of padding on each side, cells took 77% of the free area in
# global placement, and legalising the tree and repair buffers then moved
# cells by up to 150 um (run K1). One site between neighbours leaves room.
export PLACE_DENSITY = 0.70
export PLACE_PADDING = 0 1

# ============================================================================
# Clock tree, routing and ECO rounds
# ============================================================================

# Hold repair also times the capture mode at the fast corner, and repairs the
# removal of rst_core_n at the core reset synchroniser to this margin
export CAPTURE_HOLD_MARGIN = 0.10

# A full round that adds no cell ahead of timing repair stops with RSZ-0074 in
# its second slew and load repair, as ECO 1's round did (run K3, round 7_2)
export ECO_PLACEMENT_TREES = 1

# ============================================================================
# Spare cells
# ============================================================================

# Islands by name and lower-left corner in core um, on a site and a row. The
# names give the column and row of the 200 um grid. An empty table builds
# release 2.0.
export SPARE_ISLANDS = \
  c0r0      23.52   185.22 \
  c4r0     878.40   147.42 \
  c7r0    1573.44   185.22 \
  c0r1      78.24   347.76 \
  c1r1     278.40   347.76 \
  c2r1     478.56   347.76 \
  c3r1     678.24   347.76 \
  c4r1     878.40   347.76 \
  c5r1    1078.56   347.76 \
  c6r1    1278.24   347.76 \
  c7r1    1478.40   347.76 \
  c8r1    1678.56   347.76 \
  c0r2      78.24   548.10 \
  c1r2     278.40   548.10 \
  c2r2     478.56   548.10 \
  c8r2    1678.56   548.10 \
  c0r3      23.52   835.38 \
  c3r3     678.24   744.66 \
  c4r3     878.40   744.66 \
  c5r3    1078.56   744.66 \
  c6r3    1278.24   744.66 \
  c7r3    1478.40   744.66 \
  c8r3    1678.56   744.66 \
  c0r4      78.24   945.00 \
  c1r4     278.40   895.86 \
  c2r4     478.56   895.86 \
  c3r4     678.24   895.86 \
  c4r4     878.40   945.00 \
  c5r4    1078.56   945.00 \
  c6r4    1278.24   945.00 \
  c7r4    1478.40   945.00 \
  c8r4    1678.56   945.00 \
  c4r5     863.52   997.92

# Role, master and count of the cells of one island. The delay cell and the
# diode are on the don't-use list of synthesis and repair, but a metal-only
# change can add neither, so every island carries them.
export SPARE_MIX = \
  inv    sg13g2_inv_2          2 \
  buf    sg13g2_buf_4          1 \
  nand   sg13g2_nand2_2        2 \
  nor    sg13g2_nor2_2         2 \
  aoi    sg13g2_a21oi_2        1 \
  oai    sg13g2_o21ai_1        1 \
  xor    sg13g2_xor2_1         1 \
  mux    sg13g2_mux2_2         1 \
  flop   sg13g2_sdfrbpq_1      2 \
  delay  sg13g2_dlygate4sd3_1  1 \
  diode  sg13g2_antennanp      2

# Inputs on one tie cell, the kit's fanout limit
export SPARE_TIE_LOADS = 8

# Largest distance from a standard cell to the centre of its nearest island
export SPARE_REACH = 210

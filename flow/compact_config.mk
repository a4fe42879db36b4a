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

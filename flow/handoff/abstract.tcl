# ============================================================================
# abstract.tcl : abstract LEF and netlists of the final block
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
load_views
read_db $::env(HANDOFF_DB)

# Each layer that the block uses is obstructed by one rectangle over its
# shapes, so the chip routes across the block on TopMetal2 only
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_NAME).lef

write_verilog -remove_cells $platform_fill_cells $::env(HANDOFF_NAME).v
write_verilog -include_pwr_gnd -remove_cells $platform_fill_cells $::env(HANDOFF_NAME)_pg.v

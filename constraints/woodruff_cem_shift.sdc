# ============================================================================
# woodruff_cem_shift.sdc : scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

set core_period   40.0
set fabric_period 40.0

# Functional period, which bounds the crossings in both modes
set crossing_bound 8.695

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_fabric}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Shift mode: both resets held inactive so that the chains keep their
# contents
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports ahb_hresetn]

# scan_en and test_mode are left free, because the test program changes them
# between shift and capture cycles at this period. Each change is timed from
# the input budget below, and the functional paths are timed here too.

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {clk_core clk_fabric}]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports emu*]

set core_arrival   [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fabric]

# ============================================================================
# clk_core interfaces
# ============================================================================

# Drive from the ADC interface
set_input_delay {*}$core_arrival -max 3.5 [get_ports drive_*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports drive_*]

# Emulated signals to the DAC interface
set_output_delay {*}$core_arrival -max 3.9 [get_ports emu*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports emu*]

# Scan chains 0 to 6 and test controls
set core_scan_delay [expr {0.25 * $core_period}]
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_arrival -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_arrival -min 0.0              $core_scan_in
set_output_delay {*}$core_arrival -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_arrival -min 0.0              $core_scan_out

# ============================================================================
# clk_fabric interfaces
# ============================================================================

# AHB-Lite slave, ahb_hresetn included
set ahb_in  [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric_arrival -max 9.0 $ahb_in
set_input_delay  {*}$fabric_arrival -min 0.0 $ahb_in
set_output_delay {*}$fabric_arrival -max 9.0 $ahb_out
set_output_delay {*}$fabric_arrival -min 0.0 $ahb_out

# Scan chain 7 and the scan enable of the fabric registers
set fabric_scan_delay [expr {0.25 * $fabric_period}]
set_input_delay  {*}$fabric_arrival -max $fabric_scan_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_arrival -min 0.0                [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_arrival -max $fabric_scan_delay -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric_arrival -min 0.0                -add_delay [get_ports scan_en]
set_output_delay {*}$fabric_arrival -max $fabric_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_arrival -min 0.0                [get_ports {scan_out[7]}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Host handshake and status levels. The holding registers are loaded a fabric
# cycle before the request rises, and the request takes at least one core
# cycle through its first synchroniser stage, so data and every level that
# settle within one core period are stable when sampled. The acknowledge and
# the read data held behind it cross back under the same rule.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# The two clocks have no phase relation, so a hold check between them means
# nothing. Setup stays bounded by the maximum delays above.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# scan_en has an input delay against each clock, and reaches registers of
# both. Its change is bounded at the shift period from the pin, so that its
# delay against one clock is not held to the crossing bound at the registers
# of the other. test_mode reaches clk_core registers only.
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_en]

// ============================================================================
// woodruff_cem.sv : RF plant emulator, top level
// ============================================================================

module woodruff_cem #(
  parameter int PIPELINES = 2
) (
  // Clocks and core reset
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,

  // Drive from the ADC interface
  input  logic [15:0] drive_i,
  input  logic [15:0] drive_q,
  input  logic        drive_valid,

  // Emulated signals, pipeline 0
  output logic [15:0] emu0_fwd_i,
  output logic [15:0] emu0_fwd_q,
  output logic [15:0] emu0_refl_i,
  output logic [15:0] emu0_refl_q,
  output logic [15:0] emu0_probe_i,
  output logic [15:0] emu0_probe_q,
  output logic [2:0]  emu0_cavity,
  output logic        emu0_valid,

  // Emulated signals, pipeline 1
  output logic [15:0] emu1_fwd_i,
  output logic [15:0] emu1_fwd_q,
  output logic [15:0] emu1_refl_i,
  output logic [15:0] emu1_refl_q,
  output logic [15:0] emu1_probe_i,
  output logic [15:0] emu1_probe_q,
  output logic [2:0]  emu1_cavity,
  output logic        emu1_valid,

  // AHB-Lite slave
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule

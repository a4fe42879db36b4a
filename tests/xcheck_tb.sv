// ============================================================================
// xcheck_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF   = 4.3475;
  localparam real FABRIC_HALF = 10.0;
  localparam real RESET_TIME  = 100.0;
  localparam int  RUN_CYCLES  = 400;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core    = 1'b0;
  logic        clk_fabric  = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        ahb_hresetn = 1'b0;

  logic        emu0_valid;
  logic        emu1_valid;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

  woodruff_cem dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .drive_i       (16'd0),
    .drive_q       (16'd0),
    .drive_valid   (1'b0),
    .emu0_fwd_i    (),
    .emu0_fwd_q    (),
    .emu0_refl_i   (),
    .emu0_refl_q   (),
    .emu0_probe_i  (),
    .emu0_probe_q  (),
    .emu0_cavity   (),
    .emu0_valid    (emu0_valid),
    .emu1_fwd_i    (),
    .emu1_fwd_q    (),
    .emu1_refl_i   (),
    .emu1_refl_q   (),
    .emu1_probe_i  (),
    .emu1_probe_q  (),
    .emu1_cavity   (),
    .emu1_valid    (emu1_valid),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Outputs change after a rising edge, so each is sampled at the falling
  // edge of its own clock
  bit sampling        = 1'b0;
  int core_samples    = 0;
  int fabric_samples  = 0;
  int unknown_samples = 0;

  task automatic judge(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown_samples < 20) $display("xcheck: %0s = %b at %0.3f ns", name, value, $realtime);
      unknown_samples++;
    end
  endtask

  always @(negedge clk_core) begin
    if (sampling) begin
      judge("emu0_valid", emu0_valid);
      judge("emu1_valid", emu1_valid);
      judge("scan_out", scan_out);
      core_samples++;
    end
  end

  always @(negedge clk_fabric) begin
    if (sampling) begin
      judge("ahb_hreadyout", ahb_hreadyout);
      judge("ahb_hresp", ahb_hresp);
      judge("scan_out", scan_out);
      fabric_samples++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  // Both resets are held for the minimum length and released together on a
  // falling edge of clk_fabric
  initial begin
    #(RESET_TIME);
    rst_core_n  = 1'b1;
    ahb_hresetn = 1'b1;
    sampling    = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_fabric);
    #1;
    sampling = 1'b0;

    $display("xcheck: %0d core and %0d fabric cycles sampled, %0d unknown",
             core_samples, fabric_samples, unknown_samples);
    if (unknown_samples == 0 && core_samples > 0 && fabric_samples > 0) $display("xcheck: PASS");
    else $display("xcheck: FAIL");
    $finish;
  end

endmodule

// ============================================================================
// clock_gate_tb.sv : pipeline datapath clock gating
// ============================================================================

`timescale 1ns / 1ps

module clock_gate_tb;

  localparam real CORE_HALF      = 4.3475;
  localparam real FABRIC_HALF    = 10.0;
  localparam real RESET_TIME     = 100.0;
  localparam int  WINDOW_CYCLES  = 64;
  localparam int  STATUS_POLLS   = 40;
  localparam int  PASS_CYCLES    = 27;
  localparam int  PASS_OUTPUTS   = 4;

  localparam logic [15:0] CTRL   = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core    = 1'b0;
  logic        clk_fabric  = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        ahb_hresetn = 1'b0;

  logic        drive_valid = 1'b0;
  logic        emu0_valid;
  logic        emu1_valid;

  logic        ahb_hsel    = 1'b0;
  logic [15:0] ahb_haddr   = '0;
  logic [1:0]  ahb_htrans  = 2'b00;
  logic        ahb_hwrite  = 1'b0;
  logic [31:0] ahb_hwdata  = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  woodruff_cem dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .drive_i       (16'h2000),
    .drive_q       (16'h1000),
    .drive_valid   (drive_valid),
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  // ==========================================================================
  // Edge counters
  // ==========================================================================

  // A rising edge to or from an unknown level counts as well
  bit counting = 1'b0;
  int edges  [2];
  int outputs[2];

  always @(posedge dut.g_pipeline[0].u_pipeline.datapath_clk) if (counting) edges[0]++;
  always @(posedge dut.g_pipeline[1].u_pipeline.datapath_clk) if (counting) edges[1]++;

  always @(posedge clk_core) begin
    if (counting) begin
      if (emu0_valid !== 1'b0) outputs[0]++;
      if (emu1_valid !== 1'b0) outputs[1]++;
    end
  end

  // ==========================================================================
  // Host transfers
  // ==========================================================================

  int errors = 0;

  task automatic fail(string message);
    $display("gate_check: %0s", message);
    errors++;
  endtask

  // One single transfer, driven on falling edges of clk_fabric
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    @(negedge clk_fabric);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;

    @(negedge clk_fabric);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fabric);
    read_data = ahb_hrdata;
    error     = ahb_hresp;
  endtask

  task automatic write_ctrl(logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    transfer(1'b1, CTRL, value, unused, error);
    if (error) fail($sformatf("CTRL write 0x%0h got ERROR", value));
  endtask

  // STATUS bit 0 FROZEN, bit 1 CORE_RESET
  task automatic wait_frozen(logic frozen);
    logic [31:0] status;
    bit          error;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      transfer(1'b0, STATUS, '0, status, error);
      if (!error && status[1:0] === {1'b0, frozen}) return;
    end
    fail($sformatf("STATUS did not reach FROZEN = %0d, reads 0x%0h", frozen, status));
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  task automatic open_window();
    @(negedge clk_core);
    edges    = '{0, 0};
    outputs  = '{0, 0};
    counting = 1'b1;
  endtask

  task automatic close_window(string name, int most_edges, int least_edges, int expected_outputs);
    @(negedge clk_core);
    counting = 1'b0;
    $display("gate_check: %0s, datapath clock edges %0d and %0d, outputs %0d and %0d",
             name, edges[0], edges[1], outputs[0], outputs[1]);
    for (int p = 0; p < 2; p++) begin
      if (edges[p] > most_edges)
        fail($sformatf("pipeline %0d datapath clock runs %0s, %0d edges, expected at most %0d", p, name,
                       edges[p], most_edges));
      if (edges[p] < least_edges)
        fail($sformatf("pipeline %0d datapath clock stays off %0s, %0d edges, expected at least %0d", p, name,
                       edges[p], least_edges));
      if (outputs[p] != expected_outputs)
        fail($sformatf("pipeline %0d gives %0d outputs %0s, expected %0d", p, outputs[p], name,
                       expected_outputs));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(RESET_TIME);
    rst_core_n  = 1'b1;
    ahb_hresetn = 1'b1;

    // Frozen after reset
    wait_frozen(1'b1);
    open_window();
    repeat (WINDOW_CYCLES) @(posedge clk_core);
    close_window("frozen after reset", 0, 0, 0);

    // Released, no drive
    write_ctrl(32'h0);
    wait_frozen(1'b0);
    open_window();
    repeat (WINDOW_CYCLES) @(posedge clk_core);
    close_window("idle after release", 0, 0, 0);

    // One accepted sample. Its pass holds the gate open from offset 0 of
    // cavity 0 to offset 14 of cavity 3, 12 + 15 cycles.
    open_window();
    drive_valid = 1'b1;
    @(negedge clk_core);
    drive_valid = 1'b0;
    repeat (WINDOW_CYCLES) @(posedge clk_core);
    close_window("in one pass", PASS_CYCLES, 1, PASS_OUTPUTS);

    // Frozen after an update request, with drives offered on the 16-cycle grid
    write_ctrl(32'h1);
    wait_frozen(1'b1);
    open_window();
    repeat (WINDOW_CYCLES / 16) begin
      drive_valid = 1'b1;
      @(negedge clk_core);
      drive_valid = 1'b0;
      repeat (15) @(negedge clk_core);
    end
    close_window("frozen after request", 0, 0, 0);

    if (errors == 0) $display("gate_check: PASS");
    else $display("gate_check: FAIL, %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(20us);
    $display("gate_check: FAIL, time-out");
    $finish;
  end

endmodule

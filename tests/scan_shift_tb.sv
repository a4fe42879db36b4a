// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam real HALF_SHIFT = 20.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_fabric = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  woodruff_cem dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (1'b1),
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
    .emu0_valid    (),
    .emu1_fwd_i    (),
    .emu1_fwd_q    (),
    .emu1_refl_i   (),
    .emu1_refl_q   (),
    .emu1_probe_i  (),
    .emu1_probe_q  (),
    .emu1_cavity   (),
    .emu1_valid    (),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // The fabric clock lags by a quarter period, so each chain shifts on its
  // own clock only
  always #(HALF_SHIFT) clk_core = ~clk_core;

  initial begin
    #(HALF_SHIFT / 2);
    forever #(HALF_SHIFT) clk_fabric = ~clk_fabric;
  end

  // ==========================================================================
  // Chain list
  // ==========================================================================

  int length    [CHAINS];
  bit on_fabric [CHAINS];
  bit invert    [CHAINS];
  bit stream    [CHAINS][$];
  int checked   [CHAINS];
  int errors    [CHAINS];
  int first_bad [CHAINS];
  int loaded    = 0;

  initial begin
    string           path;
    int              file;
    int              index;
    int              chain_length;
    int              chain_parity;
    logic [8*16-1:0] clock_name;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot read %s", path);
    while ($fscanf(file, "%d %s %d %d", index, clock_name, chain_length, chain_parity) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length < 1) $fatal(1, "scan_shift: bad line for chain %0d", index);
      if (clock_name != "clk_core" && clock_name != "clk_fabric") $fatal(1, "scan_shift: chain %0d clocked from %0s", index, clock_name);
      length[index]    = chain_length;
      on_fabric[index] = (clock_name == "clk_fabric");
      invert[index]    = chain_parity[0];
      loaded++;
    end
    $fclose(file);
    if (loaded != CHAINS) $fatal(1, "scan_shift: %0d chains listed, %0d expected", loaded, CHAINS);
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A walking one in zeros and a walking zero in ones, each after a full
  // flush, give the exact length. A random tail, seeded by chain, shows a
  // link to another chain.
  function automatic void make_stream(int chain);
    int unsigned state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);

    stream[chain].delete();
    for (int k = 0; k < length[chain]; k++) stream[chain].push_back(1'b0);
    stream[chain].push_back(1'b1);
    for (int k = 0; k < length[chain]; k++) stream[chain].push_back(1'b0);
    for (int k = 0; k < length[chain]; k++) stream[chain].push_back(1'b1);
    stream[chain].push_back(1'b0);
    for (int k = 0; k < length[chain]; k++) stream[chain].push_back(1'b1);
    for (int k = 0; k < 2 * length[chain]; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      stream[chain].push_back(state[0]);
    end
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // At falling edge m, m + 1 rising edges have shifted, so scan_out shows
  // stream bit m + 1 - length, and scan_in takes bit m + 1.
  int  core_edges   = 0;
  int  fabric_edges = 0;
  bit  started      = 1'b0;

  function automatic void shift_step(int chain, int edge_number);
    int position = edge_number + 1 - length[chain];

    if (position >= 0 && position < stream[chain].size()) begin
      checked[chain]++;
      if (scan_out[chain] !== (stream[chain][position] ^ invert[chain])) begin
        if (errors[chain] == 0) first_bad[chain] = position;
        errors[chain]++;
      end
    end
    if (edge_number + 1 < stream[chain].size()) scan_in[chain] = stream[chain][edge_number + 1];
    else scan_in[chain] = 1'b0;
  endfunction

  always @(negedge clk_core) begin
    if (started) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!on_fabric[chain]) shift_step(chain, core_edges);
      end
      core_edges++;
    end
  end

  always @(negedge clk_fabric) begin
    if (started) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_fabric[chain]) shift_step(chain, fabric_edges);
      end
      fabric_edges++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int longest = 0;
    int failed  = 0;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain);
      scan_in[chain] = stream[chain][0];
      checked[chain] = 0;
      errors[chain]  = 0;
      if (stream[chain].size() + length[chain] > longest) longest = stream[chain].size() + length[chain];
    end
    started = 1'b1;

    wait (core_edges >= longest && fabric_edges >= longest);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0 || checked[chain] != stream[chain].size()) failed++;
      $display("scan_shift: chain %0d on %0s, length %0d: %0d bits compared, %0d wrong%0s",
               chain, on_fabric[chain] ? "clk_fabric" : "clk_core", length[chain],
               checked[chain], errors[chain],
               errors[chain] > 0 ? $sformatf(", first at bit %0d", first_bad[chain]) : "");
    end
    if (failed == 0) $display("scan_shift: PASS, %0d chains", CHAINS);
    else $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule

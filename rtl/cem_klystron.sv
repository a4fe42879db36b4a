// ============================================================================
// cem_klystron.sv : klystron saturation table and complex gain
// ============================================================================

module cem_klystron (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Accepted drive, cycle 0
  input  logic        accept,
  input  logic [15:0] drive_real,
  input  logic [15:0] drive_imag,

  // Host access to the table
  input  logic        host_enable,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [31:0] host_write_data,
  output logic [31:0] table_read_data,

  // Klystron output, cycle 8
  output logic        k_valid,
  output logic [31:0] k_data
);

  // ---------------------------------------------------------------------------
  // Stage valids and clock gates
  // ---------------------------------------------------------------------------

  // stage_valid[c] is high in cycle c of an accepted sample
  logic [8:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], accept};
    end
  end

  assign k_valid = stage_valid[8];

  logic clk_drive;
  logic clk_square;
  logic clk_index;
  logic clk_partial;
  logic clk_product;
  logic clk_output;

  cem_clock_gate u_drive_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_enable (scan_en),
    .gated_clk   (clk_drive)
  );

  cem_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .scan_enable (scan_en),
    .gated_clk   (clk_square)
  );

  cem_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .scan_enable (scan_en),
    .gated_clk   (clk_index)
  );

  cem_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .scan_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  cem_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .scan_enable (scan_en),
    .gated_clk   (clk_product)
  );

  cem_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .scan_enable (scan_en),
    .gated_clk   (clk_output)
  );

  // ---------------------------------------------------------------------------
  // Cycles 0 and 1: drive power
  // ---------------------------------------------------------------------------

  // Every 16 x 16 multiply is split into 8 x 8 byte products in its first
  // stage and summed in its second. High bytes are signed, low bytes are not.
  logic signed [15:0] drive_operand [2];
  logic signed [15:0] drive_held    [2];
  logic signed [15:0] square_high   [2];
  logic signed [16:0] square_cross  [2];
  logic signed [16:0] square_low    [2];
  logic signed [31:0] square        [2];

  assign drive_operand[0] = signed'(drive_real);
  assign drive_operand[1] = signed'(drive_imag);

  for (genvar k = 0; k < 2; k++) begin : g_square
    logic signed [7:0] byte_high;
    logic signed [8:0] byte_low;

    assign byte_high = drive_operand[k][15:8];
    assign byte_low  = signed'({1'b0, drive_operand[k][7:0]});

    always_ff @(posedge clk_drive) begin
      drive_held[k]   <= drive_operand[k];
      square_high[k]  <= byte_high * byte_high;
      square_cross[k] <= byte_high * byte_low;
      square_low[k]   <= byte_low * byte_low;
    end

    always_ff @(posedge clk_square) begin
      square[k] <= (32'(square_high[k]) <<< 16) + (32'(square_cross[k]) <<< 9) + 32'(square_low[k]);
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles 2 to 5: table index and read
  // ---------------------------------------------------------------------------

  logic [31:0] power;
  logic [8:0]  table_index;
  logic        table_enable;
  logic        table_write;
  logic [8:0]  table_address;

  // Squares are at most 2^30, so the sum fits 32 bits unsigned
  assign power = square[0] + square[1];

  always_ff @(posedge clk_index) begin
    table_index <= power[31] ? 9'h1ff : power[30:22];
  end

  assign table_enable  = stage_valid[3] | host_enable;
  assign table_write   = host_enable & host_write;
  assign table_address = host_enable ? host_address : table_index;

  cem_ram_table u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (host_write_data),
    .read_data  (table_read_data)
  );

  // ---------------------------------------------------------------------------
  // Cycles 5 and 6: complex multiply
  // ---------------------------------------------------------------------------

  // Products 0 to 3: drive.re*G.re, drive.im*G.im, drive.re*G.im, drive.im*G.re
  logic signed [15:0] gain_operand  [4];
  logic signed [15:0] drive_factor  [4];
  logic signed [31:0] product       [4];

  assign gain_operand[0] = signed'(table_read_data[31:16]);
  assign gain_operand[1] = signed'(table_read_data[15:0]);
  assign gain_operand[2] = signed'(table_read_data[15:0]);
  assign gain_operand[3] = signed'(table_read_data[31:16]);

  assign drive_factor[0] = drive_held[0];
  assign drive_factor[1] = drive_held[1];
  assign drive_factor[2] = drive_held[0];
  assign drive_factor[3] = drive_held[1];

  for (genvar k = 0; k < 4; k++) begin : g_product
    logic signed [7:0]  drive_high;
    logic signed [8:0]  drive_low;
    logic signed [7:0]  gain_high;
    logic signed [8:0]  gain_low;
    logic signed [15:0] partial_high;
    logic signed [16:0] partial_drive_high;
    logic signed [16:0] partial_gain_high;
    logic signed [16:0] partial_low;
    logic signed [31:0] rounding;

    assign drive_high = drive_factor[k][15:8];
    assign drive_low  = signed'({1'b0, drive_factor[k][7:0]});
    assign gain_high  = gain_operand[k][15:8];
    assign gain_low   = signed'({1'b0, gain_operand[k][7:0]});

    // The rounding half of Q is added once to each output, with the first
    // product of its sum, where it merges into the stage's adder tree.
    assign rounding = ((k % 2) == 0) ? 32'sh0000_4000 : 32'sh0000_0000;

    always_ff @(posedge clk_partial) begin
      partial_high       <= drive_high * gain_high;
      partial_drive_high <= drive_high * gain_low;
      partial_gain_high  <= drive_low * gain_high;
      partial_low        <= drive_low * gain_low;
    end

    always_ff @(posedge clk_product) begin
      product[k] <= (32'(partial_high) <<< 16)
                  + (32'(partial_drive_high) <<< 8)
                  + (32'(partial_gain_high) <<< 8)
                  + 32'(partial_low)
                  + rounding;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 7: sum, round and saturate
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] shift_saturate(input logic [32:0] sum);
    if ((sum[32:30] == 3'b000) || (sum[32:30] == 3'b111)) begin
      return sum[30:15];
    end
    return sum[32] ? 16'h8000 : 16'h7fff;
  endfunction

  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  assign sum_real = 33'(product[0]) - 33'(product[1]);
  assign sum_imag = 33'(product[2]) + 33'(product[3]);

  always_ff @(posedge clk_output) begin
    k_data <= {shift_saturate(sum_real), shift_saturate(sum_imag)};
  end

endmodule

// ============================================================================
// cem_host_core.sv : core side of the host crossing and registers
// ============================================================================

module cem_host_core #(
  parameter int PIPELINES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Crossing, fabric domain inputs
  input  logic                        access_request,
  input  logic [10:0]                 holding_address,
  input  logic                        holding_write,
  input  logic [31:0]                 holding_data,
  output logic                        access_acknowledge,
  output logic [31:0]                 access_read_data,
  output logic                        core_running,

  // Drop events and flag
  input  logic                        drop,
  input  logic                        overrun_event,
  output logic                        overrun,

  // Cavity delays and round trips
  output logic [32*PIPELINES-1:0]     delays,
  output logic [24*PIPELINES-1:0]     round_trips,

  // Klystron table
  output logic                        table_enable,
  output logic                        host_write,
  output logic [8:0]                  table_address,
  output logic [31:0]                 table_write_data,
  input  logic [31:0]                 table_read_data,

  // Coefficient stores
  output logic [PIPELINES-1:0]        coefficient_enable,
  output logic [5:0]                  coefficient_address,
  output logic [63:0]                 coefficient_write_data,
  output logic [63:0]                 coefficient_write_mask,
  input  logic [64*PIPELINES-1:0]     coefficient_read_data
);

  localparam int CAVITIES    = 4 * PIPELINES;
  localparam int CAVITY_BITS = (PIPELINES > 2) ? 4 : 3;

  // ---------------------------------------------------------------------------
  // Request edge
  // ---------------------------------------------------------------------------

  // The synchroniser and the previous value both reset to 1, so a request
  // that is already high when the reset ends is ignored until it falls.
  logic       request_seen;
  logic       request_previous;
  logic       start;
  logic [3:0] access_step;

  cem_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  assign start = request_seen & ~request_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      access_step      <= '0;
      core_running     <= 1'b0;
    end else begin
      request_previous <= request_seen;
      access_step      <= {access_step[2:0], start};
      core_running     <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access capture
  // ---------------------------------------------------------------------------

  logic        clk_capture;
  logic [10:0] access_address;
  logic [31:0] access_data;

  cem_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .scan_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    access_address <= holding_address;
    host_write     <= holding_write;
    access_data    <= holding_data;
  end

  // Word address map, byte address bits 12:2
  logic                   select_coefficient;
  logic                   select_table;
  logic                   select_cavity;
  logic                   select_drops;
  logic [2:0]             pipeline;
  logic [CAVITY_BITS-1:0] cavity;

  assign select_coefficient = access_address[10];
  assign select_table       = ~access_address[10] & access_address[9];
  assign select_cavity      = ~access_address[10] & ~access_address[9] & access_address[6];
  assign select_drops       = ~access_address[10] & ~access_address[9] & ~access_address[6];
  assign pipeline           = {1'b0, access_address[8:7]};
  assign cavity             = access_address[CAVITY_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Memory strobes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable       <= 1'b0;
      coefficient_enable <= '0;
    end else begin
      table_enable <= access_step[0] & select_table;
      for (int p = 0; p < PIPELINES; p++) begin
        coefficient_enable[p] <= access_step[0] & select_coefficient & (pipeline == 3'(p));
      end
    end
  end

  assign table_address          = access_address[8:0];
  assign table_write_data       = access_data;
  assign coefficient_address    = access_address[6:1];
  assign coefficient_write_data = {access_data, access_data};
  assign coefficient_write_mask = {{32{access_address[0]}}, {32{~access_address[0]}}};

  // ---------------------------------------------------------------------------
  // Drop count and overrun
  // ---------------------------------------------------------------------------

  logic        drops_write;
  logic [15:0] drop_count;

  assign drops_write = access_step[0] & select_drops & host_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
      overrun    <= 1'b0;
    end else if (drops_write) begin
      drop_count <= 16'd0;
      overrun    <= 1'b0;
    end else begin
      if (drop & (drop_count != 16'hffff)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (overrun_event) begin
        overrun <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cavity registers
  // ---------------------------------------------------------------------------

  // The fabric refuses out-of-range values, so every write is taken as is
  logic [7:0] delay      [CAVITIES];
  logic [5:0] round_trip [CAVITIES];
  logic       cavity_write;

  assign cavity_write = access_step[0] & select_cavity & host_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CAVITIES; c++) begin
        delay[c]      <= 8'd1;
        round_trip[c] <= 6'd1;
      end
    end else if (cavity_write) begin
      delay[cavity]      <= access_data[7:0];
      round_trip[cavity] <= access_data[21:16];
    end
  end

  for (genvar c = 0; c < CAVITIES; c++) begin : g_cavity
    assign delays[8*c +: 8]      = delay[c];
    assign round_trips[6*c +: 6] = round_trip[c];
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------

  logic        clk_read;
  logic [63:0] coefficient_word;
  logic [31:0] read_value;

  always_comb begin
    coefficient_word = coefficient_read_data[63:0];
    for (int p = 1; p < PIPELINES; p++) begin
      if (pipeline == 3'(p)) begin
        coefficient_word = coefficient_read_data[64*p +: 64];
      end
    end
  end

  always_comb begin
    read_value = {16'd0, drop_count};
    if (select_cavity) begin
      read_value = {10'd0, round_trip[cavity], 8'd0, delay[cavity]};
    end
    if (select_table) begin
      read_value = table_read_data;
    end
    if (select_coefficient) begin
      read_value = access_address[0] ? coefficient_word[63:32] : coefficient_word[31:0];
    end
  end

  // Memory read data reaches its capture register two cycles after the strobe
  cem_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_step[3]),
    .scan_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    access_read_data <= read_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
    end else if (access_step[3]) begin
      access_acknowledge <= 1'b1;
    end else if (~request_seen) begin
      access_acknowledge <= 1'b0;
    end
  end

endmodule

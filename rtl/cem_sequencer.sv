// ============================================================================
// cem_sequencer.sv : drive input, sample acceptance, freeze and release
// ============================================================================

module cem_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Drive port
  input  logic [15:0] drive_i,
  input  logic [15:0] drive_q,
  input  logic        drive_valid,

  // Update handshake, fabric domain
  input  logic        update_request,
  input  logic        release_clear,
  output logic        frozen,

  // Accepted sample
  output logic [15:0] drive_real,
  output logic [15:0] drive_imag,
  output logic        accept,
  output logic [7:0]  sample,
  output logic [7:0]  step,
  output logic        pass_start,
  output logic        clear_state,

  // Drop events
  output logic        drop,
  output logic        overrun
);

  // ---------------------------------------------------------------------------
  // Sample age
  // ---------------------------------------------------------------------------

  // The age counts cycles since cycle 0 of the last accepted sample and rests
  // at IDLE_AGE, the first cycle in which that sample is no longer in flight.
  localparam logic [5:0] START_AGE = 6'd14;
  localparam logic [5:0] GRID_AGE  = 6'd16;
  localparam logic [5:0] IDLE_AGE  = 6'd43;

  logic       drive_valid_q;
  logic       request_seen;
  logic       clear_seen;
  logic [5:0] age;
  logic       on_grid;
  logic       in_flight;
  logic       release_seen;

  // Port registers
  always_ff @(posedge clk) begin
    drive_real <= drive_i;
    drive_imag <= drive_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_valid_q <= 1'b0;
    end else begin
      drive_valid_q <= drive_valid;
    end
  end

  // Request and clear from the fabric
  cem_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_request),
    .q     (request_seen)
  );

  cem_sync #(
    .RESET_VALUE (1'b1)
  ) u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (release_clear),
    .q     (clear_seen)
  );

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  // A drive 32 cycles on follows a skipped sample, and its pass meets no
  // product of the one still in flight
  assign on_grid      = (age == GRID_AGE) | (age == 2 * GRID_AGE);
  assign in_flight    = (age != IDLE_AGE);
  assign accept       = drive_valid_q & ~frozen & ~request_seen & (on_grid | ~in_flight);
  assign release_seen = frozen & ~request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= IDLE_AGE;
    end else if (accept) begin
      age <= 6'd1;
    end else if (in_flight) begin
      age <= age + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop    <= 1'b0;
      overrun <= 1'b0;
    end else begin
      drop    <= drive_valid_q & ~accept;
      overrun <= drive_valid_q & ~accept & in_flight & ~on_grid;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample number and step count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 8'd0;
    end else if (accept) begin
      sample <= sample + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 8'd0;
    end else if (release_seen & clear_seen) begin
      step <= 8'd0;
    end else if (accept & (step != 8'hff)) begin
      step <= step + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= (age == START_AGE);
    end
  end

  // ---------------------------------------------------------------------------
  // Freeze and release
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b1;
    end else if (release_seen) begin
      frozen <= 1'b0;
    end else if (request_seen & ~in_flight) begin
      frozen <= 1'b1;
    end
  end

  // The pipelines clear their states one cycle after the release is seen,
  // while the step count clears in that cycle. Both are done before the
  // first sample after the release can reach them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= 1'b0;
    end else begin
      clear_state <= release_seen & clear_seen;
    end
  end

endmodule

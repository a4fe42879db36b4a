// ============================================================================
// cem_host_fabric.sv : AHB-Lite slave, control and status registers
// ============================================================================

module cem_host_fabric #(
  parameter int PIPELINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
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

  // Update handshake
  output logic        update_request,
  output logic        release_clear,
  input  logic        frozen,
  input  logic        core_running,
  input  logic        overrun,

  // Crossing to the core
  output logic        access_request,
  output logic [10:0] holding_address,
  output logic        holding_write,
  output logic [31:0] holding_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data
);

  localparam int          CAVITIES = 4 * PIPELINES;
  localparam logic [31:0] ID_VALUE = 32'h5743_0001;

  // ---------------------------------------------------------------------------
  // Status from the core
  // ---------------------------------------------------------------------------

  // FROZEN reads 0 until synchronised, so nothing is opened on a stale copy.
  // The core is taken as running until seen in reset, so the first transfer
  // after a fabric reset is served.
  logic frozen_seen;
  logic running_seen;
  logic overrun_seen;
  logic acknowledge_seen;

  cem_sync #(
    .RESET_VALUE (1'b0)
  ) u_frozen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frozen),
    .q     (frozen_seen)
  );

  cem_sync #(
    .RESET_VALUE (1'b1)
  ) u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (running_seen)
  );

  cem_sync #(
    .RESET_VALUE (1'b0)
  ) u_overrun_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overrun),
    .q     (overrun_seen)
  );

  cem_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_seen)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic taken;
  logic size_ok;
  logic aligned;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_drops;
  logic is_cavity;
  logic is_table;
  logic is_coefficient;
  logic is_memory;
  logic mapped;
  logic memory_open;
  logic refused;
  logic core_access;
  logic ctrl_write;

  assign size_ok        = (ahb_hsize == 3'b010);
  assign aligned        = (ahb_haddr[1:0] == 2'b00);
  assign is_id          = (ahb_haddr[15:2] == 14'h0000);
  assign is_ctrl        = (ahb_haddr[15:2] == 14'h0001);
  assign is_status      = (ahb_haddr[15:2] == 14'h0002);
  assign is_drops       = (ahb_haddr[15:2] == 14'h0003);
  assign is_cavity      = (ahb_haddr[15:8] == 8'h01) && (32'(ahb_haddr[7:2]) < CAVITIES);
  assign is_table       = (ahb_haddr[15:11] == 5'b00001);
  assign is_coefficient = (ahb_haddr[15:12] == 4'h1) && (32'(ahb_haddr[11:9]) < PIPELINES);
  assign is_memory      = is_cavity | is_table | is_coefficient;
  assign mapped         = is_id | is_ctrl | is_status | is_drops | is_memory;
  assign memory_open    = update_request & frozen_seen & running_seen;

  assign refused = ~size_ok
                 | ~aligned
                 | ~mapped
                 | (ahb_hwrite & (is_id | is_status))
                 | (is_drops & ~running_seen)
                 | (is_memory & ~memory_open);

  assign core_access = ~refused & (is_drops | is_memory);
  assign ctrl_write  = ~refused & is_ctrl & ahb_hwrite;

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CONTROL,
    STATE_CORE,
    STATE_WAIT_LOW,
    STATE_WAIT_HIGH,
    STATE_ERROR,
    STATE_ERROR_END
  } state_t;

  state_t state;
  state_t state_next;
  logic   control_request;
  logic   control_release;
  logic   control_ok;
  logic   range_error;
  logic   holding_cavity;

  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1] & ((state == STATE_IDLE) | (state == STATE_ERROR_END));

  // CTRL write data arrives in the data phase, so it is judged one wait
  // state later to keep ahb_hresp driven from a register.
  assign control_request = ahb_hwdata[0] & ~update_request & ~frozen_seen;
  assign control_release = ~ahb_hwdata[0] & update_request & frozen_seen;
  assign control_ok      = running_seen & (control_request | control_release);

  assign holding_cavity = ~holding_address[10] & ~holding_address[9] & holding_address[6];
  assign range_error    = holding_write
                        & holding_cavity
                        & ((ahb_hwdata[7:0] == 8'd0) | (ahb_hwdata[21:16] == 6'd0) | (ahb_hwdata[21:16] > 6'd32));

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE, STATE_ERROR_END: begin
        state_next = STATE_IDLE;
        if (taken & refused) begin
          state_next = STATE_ERROR;
        end else if (taken & ctrl_write) begin
          state_next = STATE_CONTROL;
        end else if (taken & core_access) begin
          state_next = STATE_CORE;
        end
      end
      STATE_CONTROL: begin
        state_next = STATE_ERROR;
        if (control_ok) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_CORE: begin
        state_next = STATE_ERROR;
        if (running_seen & ~range_error) begin
          state_next = STATE_WAIT_LOW;
        end
      end
      STATE_WAIT_LOW: begin
        if (~running_seen) begin
          state_next = STATE_ERROR;
        end else if (~acknowledge_seen) begin
          state_next = STATE_WAIT_HIGH;
        end
      end
      STATE_WAIT_HIGH: begin
        if (~running_seen) begin
          state_next = STATE_ERROR;
        end else if (acknowledge_seen) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ERROR: begin
        state_next = STATE_ERROR_END;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b0;
      access_request <= 1'b0;
    end else begin
      state          <= state_next;
      ahb_hreadyout  <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR_END);
      ahb_hresp      <= (state_next == STATE_ERROR) | (state_next == STATE_ERROR_END);
      access_request <= (state_next == STATE_WAIT_HIGH);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] fabric_value;

  always_comb begin
    fabric_value = 32'd0;
    if (is_id) begin
      fabric_value = ID_VALUE;
    end
    if (is_ctrl) begin
      fabric_value = {30'd0, release_clear, update_request};
    end
    if (is_status) begin
      fabric_value = {29'd0, overrun_seen, ~running_seen, frozen_seen};
    end
  end

  // Refused reads and every write leave 0 on the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (taken) begin
      ahb_hrdata <= (refused | ahb_hwrite) ? 32'd0 : fabric_value;
    end else if ((state == STATE_WAIT_HIGH) & running_seen & acknowledge_seen & ~holding_write) begin
      ahb_hrdata <= access_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // CTRL
  // ---------------------------------------------------------------------------

  // A core seen in reset holds both bits set, so it waits for a release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_request <= 1'b1;
      release_clear  <= 1'b1;
    end else if (~running_seen) begin
      update_request <= 1'b1;
      release_clear  <= 1'b1;
    end else if ((state == STATE_CONTROL) & control_request) begin
      update_request <= 1'b1;
      release_clear  <= ahb_hwdata[1];
    end else if ((state == STATE_CONTROL) & control_release) begin
      update_request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Holding registers
  // ---------------------------------------------------------------------------

  // The core reads these only between its request edge and its acknowledge,
  // so they have no reset and load while the previous acknowledge may still
  // be high.
  logic clk_holding_address;
  logic clk_holding_data;
  logic load_data;

  assign load_data = (state == STATE_CORE) & holding_write & running_seen & ~range_error;

  cem_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (taken & core_access),
    .scan_enable (scan_en),
    .gated_clk   (clk_holding_address)
  );

  cem_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_data),
    .scan_enable (scan_en),
    .gated_clk   (clk_holding_data)
  );

  always_ff @(posedge clk_holding_address) begin
    holding_address <= ahb_haddr[12:2];
    holding_write   <= ahb_hwrite;
  end

  always_ff @(posedge clk_holding_data) begin
    holding_data <= ahb_hwdata;
  end

endmodule

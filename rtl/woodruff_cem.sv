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

  localparam int CAVITIES = 4 * PIPELINES;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst_n;

  cem_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic                    update_request;
  logic                    release_clear;
  logic                    frozen;
  logic [15:0]             drive_real;
  logic [15:0]             drive_imag;
  logic                    accept;
  logic [7:0]              sample;
  logic [7:0]              step;
  logic                    pass_start;
  logic                    clear_state;
  logic                    drop;
  logic                    overrun_event;

  cem_sequencer u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .drive_i        (drive_i),
    .drive_q        (drive_q),
    .drive_valid    (drive_valid),
    .update_request (update_request),
    .release_clear  (release_clear),
    .frozen         (frozen),
    .drive_real     (drive_real),
    .drive_imag     (drive_imag),
    .accept         (accept),
    .sample         (sample),
    .step           (step),
    .pass_start     (pass_start),
    .clear_state    (clear_state),
    .drop           (drop),
    .overrun        (overrun_event)
  );

  // ---------------------------------------------------------------------------
  // Klystron model
  // ---------------------------------------------------------------------------

  logic                    table_enable;
  logic                    host_write;
  logic [8:0]              table_address;
  logic [31:0]             table_write_data;
  logic [31:0]             table_read_data;
  logic                    k_valid;
  logic [31:0]             k_data;

  cem_klystron u_klystron (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .accept          (accept),
    .drive_real      (drive_real),
    .drive_imag      (drive_imag),
    .host_enable     (table_enable),
    .host_write      (host_write),
    .host_address    (table_address),
    .host_write_data (table_write_data),
    .table_read_data (table_read_data),
    .k_valid         (k_valid),
    .k_data          (k_data)
  );

  // ---------------------------------------------------------------------------
  // Host crossing
  // ---------------------------------------------------------------------------

  logic                    access_request;
  logic [10:0]             holding_address;
  logic                    holding_write;
  logic [31:0]             holding_data;
  logic                    access_acknowledge;
  logic [31:0]             access_read_data;
  logic                    core_running;
  logic                    overrun;
  logic [8*CAVITIES-1:0]   delays;
  logic [6*CAVITIES-1:0]   round_trips;
  logic [PIPELINES-1:0]    coefficient_enable;
  logic [5:0]              coefficient_address;
  logic [63:0]             coefficient_write_data;
  logic [63:0]             coefficient_write_mask;
  logic [64*PIPELINES-1:0] coefficient_read_data;

  cem_host_fabric #(
    .PIPELINES (PIPELINES)
  ) u_host_fabric (
    .clk                (clk_fabric),
    .rst_n              (ahb_hresetn),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .update_request     (update_request),
    .release_clear      (release_clear),
    .frozen             (frozen),
    .core_running       (core_running),
    .overrun            (overrun),
    .access_request     (access_request),
    .holding_address    (holding_address),
    .holding_write      (holding_write),
    .holding_data       (holding_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  cem_host_core #(
    .PIPELINES (PIPELINES)
  ) u_host_core (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .access_request         (access_request),
    .holding_address        (holding_address),
    .holding_write          (holding_write),
    .holding_data           (holding_data),
    .access_acknowledge     (access_acknowledge),
    .access_read_data       (access_read_data),
    .core_running           (core_running),
    .drop                   (drop),
    .overrun_event          (overrun_event),
    .overrun                (overrun),
    .delays                 (delays),
    .round_trips            (round_trips),
    .table_enable           (table_enable),
    .host_write             (host_write),
    .table_address          (table_address),
    .table_write_data       (table_write_data),
    .table_read_data        (table_read_data),
    .coefficient_enable     (coefficient_enable),
    .coefficient_address    (coefficient_address),
    .coefficient_write_data (coefficient_write_data),
    .coefficient_write_mask (coefficient_write_mask),
    .coefficient_read_data  (coefficient_read_data)
  );

  // ---------------------------------------------------------------------------
  // Cavity pipelines
  // ---------------------------------------------------------------------------

  logic [15:0] fwd_i   [PIPELINES];
  logic [15:0] fwd_q   [PIPELINES];
  logic [15:0] refl_i  [PIPELINES];
  logic [15:0] refl_q  [PIPELINES];
  logic [15:0] probe_i [PIPELINES];
  logic [15:0] probe_q [PIPELINES];
  logic [2:0]  cavity  [PIPELINES];
  logic        valid   [PIPELINES];

  for (genvar p = 0; p < PIPELINES; p++) begin : g_pipeline
    cem_pipeline #(
      .INDEX (p)
    ) u_pipeline (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .k_valid         (k_valid),
      .k_sample        (sample),
      .k_data          (k_data),
      .pass_start      (pass_start),
      .pass_sample     (sample),
      .pass_step       (step),
      .delays          (delays[32*p +: 32]),
      .round_trips     (round_trips[24*p +: 24]),
      .clear_state     (clear_state),
      .host_enable     (coefficient_enable[p]),
      .host_write      (host_write),
      .host_address    (coefficient_address),
      .host_write_data (coefficient_write_data),
      .host_write_mask (coefficient_write_mask),
      .host_read_data  (coefficient_read_data[64*p +: 64]),
      .fwd_i           (fwd_i[p]),
      .fwd_q           (fwd_q[p]),
      .refl_i          (refl_i[p]),
      .refl_q          (refl_q[p]),
      .probe_i         (probe_i[p]),
      .probe_q         (probe_q[p]),
      .cavity          (cavity[p]),
      .valid           (valid[p])
    );
  end

  // ---------------------------------------------------------------------------
  // East ports
  // ---------------------------------------------------------------------------

  assign emu0_fwd_i   = fwd_i[0];
  assign emu0_fwd_q   = fwd_q[0];
  assign emu0_refl_i  = refl_i[0];
  assign emu0_refl_q  = refl_q[0];
  assign emu0_probe_i = probe_i[0];
  assign emu0_probe_q = probe_q[0];
  assign emu0_cavity  = cavity[0];
  assign emu0_valid   = valid[0];

  assign emu1_fwd_i   = fwd_i[1];
  assign emu1_fwd_q   = fwd_q[1];
  assign emu1_refl_i  = refl_i[1];
  assign emu1_refl_q  = refl_q[1];
  assign emu1_probe_i = probe_i[1];
  assign emu1_probe_q = probe_q[1];
  assign emu1_cavity  = cavity[1];
  assign emu1_valid   = valid[1];

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched by the flow after placement
  assign scan_out = 8'd0;

endmodule

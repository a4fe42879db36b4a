// ============================================================================
// cem_pipeline.sv : four-cavity pipeline with histories and coefficients
// ============================================================================

module cem_pipeline #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        k_valid,
  input  logic [7:0]  k_sample,
  input  logic [31:0] k_data,
  input  logic        pass_start,
  input  logic [7:0]  pass_sample,
  input  logic [7:0]  pass_step,
  input  logic [31:0] delays,
  input  logic [23:0] round_trips,
  input  logic        clear_state,
  input  logic        host_enable,
  input  logic        host_write,
  input  logic [5:0]  host_address,
  input  logic [63:0] host_write_data,
  input  logic [63:0] host_write_mask,
  output logic [63:0] host_read_data,
  output logic [15:0] fwd_i,
  output logic [15:0] fwd_q,
  output logic [15:0] refl_i,
  output logic [15:0] refl_q,
  output logic [15:0] probe_i,
  output logic [15:0] probe_q,
  output logic [2:0]  cavity,
  output logic        valid
);

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  // token[k] marks the cavity at offset k of its slot
  logic [14:0]       token;
  logic [14:0][1:0]  offset_cavity;
  logic              busy;

  logic              slot_start;
  logic [1:0]        slot_cavity;
  logic [7:0]        slot_sample;
  logic [7:0]        slot_step;
  logic [7:0]        slot_delay;
  logic [5:0]        slot_round_trip;
  logic [7:0]        sample_hold;
  logic [7:0]        step_hold;
  logic [3:0][7:0]   delay_of;
  logic [3:0][5:0]   round_trip_of;

  assign delay_of      = delays;
  assign round_trip_of = round_trips;

  // Cavity 0 starts with the pass, each later cavity at offset 3 of the one before
  assign slot_start      = pass_start | (token[3] & (offset_cavity[3] != 2'd3));
  assign slot_cavity     = pass_start ? 2'd0 : offset_cavity[3] + 2'd1;
  assign slot_sample     = pass_start ? pass_sample : sample_hold;
  assign slot_step       = pass_start ? pass_step : step_hold;
  assign slot_delay      = delay_of[slot_cavity];
  assign slot_round_trip = round_trip_of[slot_cavity];

  assign busy = pass_start | (|token[13:0]);

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [2:0] tap_keep;
  logic [2:0] return_keep;
  logic       lane_select;
  logic [3:0] state_select;
  logic [3:0] state_write;
  logic       coefficient_read;
  logic       waveguide_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token            <= '0;
      tap_keep         <= '0;
      return_keep      <= '0;
      lane_select      <= 1'b0;
      state_select     <= '0;
      coefficient_read <= 1'b0;
      waveguide_write  <= 1'b0;
      valid            <= 1'b0;
    end else begin
      token            <= {token[13:0], slot_start};
      tap_keep         <= {tap_keep[1:0], slot_start & (slot_delay <= slot_step)};
      return_keep      <= {return_keep[1:0], slot_start & ({2'b00, slot_round_trip} < slot_step)};
      lane_select      <= token[4] | token[7] | token[10];
      coefficient_read <= slot_start | token[2] | token[5] | token[8];
      waveguide_write  <= k_valid;
      valid            <= token[14];
      for (int c = 0; c < 4; c++) begin
        state_select[c] <= token[4] & (offset_cavity[4] == 2'(c));
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_state_write
    assign state_write[c] = token[7] & (offset_cavity[7] == 2'(c));
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic datapath_clk;
  logic write_clk;
  logic vf_clk;
  logic return_clk;
  logic output_clk;

  cem_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .scan_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  cem_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (k_valid),
    .scan_enable (scan_en),
    .gated_clk   (write_clk)
  );

  cem_clock_gate u_vf_gate (
    .clk         (clk),
    .enable      (token[5] | token[9]),
    .scan_enable (scan_en),
    .gated_clk   (vf_clk)
  );

  cem_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (token[11]),
    .scan_enable (scan_en),
    .gated_clk   (return_clk)
  );

  cem_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (token[14]),
    .scan_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ==========================================================================
  // Addresses
  // ==========================================================================

  logic [7:0]      waveguide_read_address;
  logic [7:0]      circulator_read_address;
  logic [7:0]      circulator_write_address;
  logic [5:0]      coefficient_address;
  logic [5:0]      word_address;
  logic [3:0][4:0] cavity_sample;

  // Coefficient word by offset
  always_comb begin
    word_address = {slot_cavity, 4'd0};
    if (token[2]) begin
      word_address = {offset_cavity[2], 4'd1};
    end
    if (token[5]) begin
      word_address = {offset_cavity[5], 4'd2};
    end
    if (token[8]) begin
      word_address = {offset_cavity[8], 4'd3};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (pass_start) begin
      sample_hold <= pass_sample;
      step_hold   <= pass_step;
    end
    for (int c = 0; c < 4; c++) begin
      if (slot_start && (slot_cavity == 2'(c))) begin
        cavity_sample[c] <= slot_sample[4:0];
      end
    end
    offset_cavity            <= {offset_cavity[13:0], slot_cavity};
    waveguide_read_address   <= slot_sample + 8'd1 - slot_delay;
    circulator_read_address  <= {1'b0, slot_cavity, slot_sample[4:0] - slot_round_trip[4:0]};
    circulator_write_address <= {1'b0, offset_cavity[10], cavity_sample[offset_cavity[10]]};
    coefficient_address      <= word_address;
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [7:0]  waveguide_write_address;
  logic [31:0] waveguide_write_data;
  logic [31:0] tap_data;
  logic [31:0] return_data;
  logic [63:0] coefficient_data;
  logic [31:0] main_result;

  // Klystron output copy at the waveguide pins
  always_ff @(posedge write_clk) begin
    waveguide_write_address <= k_sample;
    waveguide_write_data    <= k_data;
  end

  cem_ram_history u_waveguide_ram (
    .clk           (clk),
    .write         (waveguide_write),
    .write_address (waveguide_write_address),
    .write_data    (waveguide_write_data),
    .read          (token[0]),
    .read_address  (waveguide_read_address),
    .read_data     (tap_data)
  );

  // v_r is written from the combine register in the cycle after it is formed
  cem_ram_history u_circulator_ram (
    .clk           (clk),
    .write         (token[11]),
    .write_address (circulator_write_address),
    .write_data    (main_result),
    .read          (token[0]),
    .read_address  (circulator_read_address),
    .read_data     (return_data)
  );

  // Host port takes the SRAM only while the pipeline is frozen
  logic       coefficient_enable;
  logic       coefficient_write;
  logic [5:0] coefficient_port_address;

  assign coefficient_enable       = host_enable | coefficient_read;
  assign coefficient_write        = host_enable & host_write;
  assign coefficient_port_address = host_enable ? host_address : coefficient_address;

  cem_ram_coefficient u_coefficient_ram (
    .clk        (clk),
    .enable     (coefficient_enable),
    .write      (coefficient_write),
    .address    (coefficient_port_address),
    .write_data (host_write_data),
    .write_mask (host_write_mask),
    .read_data  (coefficient_data)
  );

  assign host_read_data = coefficient_data;

  // ==========================================================================
  // Complex multiply units
  // ==========================================================================

  logic [31:0] state [4];
  logic [31:0] vf_early;
  logic [31:0] vf_late;
  logic [31:0] coefficient_first;
  logic [31:0] coefficient_second;
  logic [31:0] operand_first;
  logic [31:0] operand_second;
  logic [32:0] first_real;
  logic [32:0] first_imag;
  logic [32:0] second_real;
  logic [32:0] second_imag;

  // Word 1 holds A above B, but CMU0 takes B
  assign coefficient_first  = token[5] ? coefficient_data[31:0] : coefficient_data[63:32];
  assign coefficient_second = token[5] ? coefficient_data[63:32] : coefficient_data[31:0];

  // One-hot operand selects, masks folded into the tap and return selects
  assign operand_first = ({32{tap_keep[2]}} & tap_data) | ({32{lane_select}} & main_result);

  always_comb begin
    operand_second = {32{return_keep[2]}} & return_data;
    for (int c = 0; c < 4; c++) begin
      operand_second = operand_second | ({32{state_select[c]}} & state[c]);
    end
    operand_second = operand_second | ({32{token[8]}} & main_result);
    operand_second = operand_second | ({32{token[11]}} & vf_late);
  end

  cem_complex_multiplier u_first_unit (
    .clk          (datapath_clk),
    .coefficient  (coefficient_first),
    .operand      (operand_first),
    .product_real (first_real),
    .product_imag (first_imag)
  );

  cem_complex_multiplier u_second_unit (
    .clk          (datapath_clk),
    .coefficient  (coefficient_second),
    .operand      (operand_second),
    .product_real (second_real),
    .product_imag (second_imag)
  );

  // ==========================================================================
  // Combine
  // ==========================================================================

  logic [31:0] vr_hold;
  logic [31:0] probe_hold;
  logic [31:0] main_next;
  logic [31:0] side_next;
  logic [31:0] side_result;
  logic        main_use_other;
  logic        main_use_term;

  // Main lane: v_f and s from both units, v_r and fwd from CMU0 and v_f
  assign main_use_other = token[4] | token[7];
  assign main_use_term  = token[10] | token[13];

  cem_combine u_main_real (
    .product   (first_real),
    .other     (second_real),
    .term      (vf_late[31:16]),
    .use_other (main_use_other),
    .use_term  (main_use_term),
    .negate    (token[10]),
    .result    (main_next[31:16])
  );

  cem_combine u_main_imag (
    .product   (first_imag),
    .other     (second_imag),
    .term      (vf_late[15:0]),
    .use_other (main_use_other),
    .use_term  (main_use_term),
    .negate    (token[10]),
    .result    (main_next[15:0])
  );

  // Side lane: probe and refl from CMU1
  cem_combine u_side_real (
    .product   (second_real),
    .other     (33'd0),
    .term      (vr_hold[31:16]),
    .use_other (1'b0),
    .use_term  (token[13]),
    .negate    (1'b0),
    .result    (side_next[31:16])
  );

  cem_combine u_side_imag (
    .product   (second_imag),
    .other     (33'd0),
    .term      (vr_hold[15:0]),
    .use_other (1'b0),
    .use_term  (token[13]),
    .negate    (1'b0),
    .result    (side_next[15:0])
  );

  always_ff @(posedge datapath_clk) begin
    main_result <= main_next;
    side_result <= side_next;
  end

  // ==========================================================================
  // Held values
  // ==========================================================================

  // v_f steps every four cycles, so the copy for offsets 10 to 13 is in vf_late
  always_ff @(posedge vf_clk) begin
    vf_early <= main_result;
    vf_late  <= vf_early;
  end

  always_ff @(posedge return_clk) begin
    vr_hold    <= main_result;
    probe_hold <= side_result;
  end

  // ==========================================================================
  // Cavity states
  // ==========================================================================

  for (genvar c = 0; c < 4; c++) begin : g_state
    logic        state_clk;
    logic [31:0] value;

    cem_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_write[c] | clear_state),
      .scan_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear_state) begin
        value <= '0;
      end else begin
        value <= main_next;
      end
    end

    assign state[c] = value;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_ff @(posedge output_clk) begin
    fwd_i   <= main_result[31:16];
    fwd_q   <= main_result[15:0];
    refl_i  <= side_result[31:16];
    refl_q  <= side_result[15:0];
    probe_i <= probe_hold[31:16];
    probe_q <= probe_hold[15:0];
  end

  // Reset keeps the cavity output known before the first valid
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cavity <= 3'(4 * INDEX);
    end else begin
      cavity <= {1'(INDEX), offset_cavity[14]};
    end
  end

endmodule

// ============================================================================
// woodruff_cem_model.sv : bit-exact step model of the emulator
// ============================================================================

`timescale 1ns / 1ps

package woodruff_cem_model_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    shortint re;
    shortint im;
  } complex_t;

  typedef struct {
    complex_t forward;
    complex_t reflected;
    complex_t probe;
  } cavity_output_t;

  typedef struct {
    longint   at_edge;
    complex_t drive;
    bit       must_drop;
  } offered_sample_t;

  // Core view of the sample gate, as known to the testbench
  typedef enum int {
    GATE_OPEN,
    GATE_CLOSED,
    GATE_UNKNOWN,
    GATE_RESET
  } gate_t;

  typedef enum int {
    OFFER_ACCEPTED,
    OFFER_DROPPED,
    OFFER_TENTATIVE,
    OFFER_IGNORED
  } offer_t;

  // Quantiser sites, for saturation counts
  typedef enum int {
    SITE_KLYSTRON,
    SITE_FORWARD_WAVE,
    SITE_STATE,
    SITE_REFLECTED_WAVE,
    SITE_PROBE,
    SITE_FORWARD_OUT,
    SITE_REFLECTED_OUT,
    SITE_COUNT
  } site_t;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [31:0] ID_VALUE       = 32'h5743_0001;
  localparam bit [15:0] ADDRESS_ID     = 16'h0000;
  localparam bit [15:0] ADDRESS_CTRL   = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_DROPS  = 16'h000C;
  localparam bit [15:0] ADDRESS_CAVITY = 16'h0100;
  localparam bit [15:0] ADDRESS_TABLE  = 16'h0800;
  localparam bit [15:0] ADDRESS_COEF   = 16'h1000;

  typedef enum int {
    REGION_NONE,
    REGION_ID,
    REGION_CTRL,
    REGION_STATUS,
    REGION_DROPS,
    REGION_CAVITY,
    REGION_TABLE,
    REGION_COEF
  } region_t;

  function automatic region_t decode(bit [15:0] address);
    if (address == ADDRESS_ID)
      return REGION_ID;
    if (address == ADDRESS_CTRL)
      return REGION_CTRL;
    if (address == ADDRESS_STATUS)
      return REGION_STATUS;
    if (address == ADDRESS_DROPS)
      return REGION_DROPS;
    if (address >= 16'h0100 && address <= 16'h011F)
      return REGION_CAVITY;
    if (address >= 16'h0800 && address <= 16'h0FFF)
      return REGION_TABLE;
    if (address >= 16'h1000 && address <= 16'h13FF)
      return REGION_COEF;
    return REGION_NONE;
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic complex_t word_to_complex(bit [31:0] word);
    complex_t value;
    value.re = shortint'(word[31:16]);
    value.im = shortint'(word[15:0]);
    return value;
  endfunction

  function automatic bit [31:0] complex_to_word(complex_t value);
    return {value.re, value.im};
  endfunction

  function automatic longint product_re(complex_t x, complex_t y);
    return longint'(x.re) * longint'(y.re) - longint'(x.im) * longint'(y.im);
  endfunction

  function automatic longint product_im(complex_t x, complex_t y);
    return longint'(x.re) * longint'(y.im) + longint'(x.im) * longint'(y.re);
  endfunction

  function automatic bit complex_equal(complex_t x, complex_t y);
    return x.re == y.re && x.im == y.im;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class woodruff_cem_model;

    // Configuration
    bit [31:0] table_word [512];
    bit [63:0] coefficient [2][64];
    bit [7:0]  delay [8];
    bit [5:0]  round_trip [8];

    // Datapath state
    complex_t  state [8];
    complex_t  klystron_history [256];
    complex_t  reflected_history [8][32];
    bit [7:0]  sample_number;
    bit [7:0]  step_count;

    // Acceptance
    bit              any_accepted;
    longint          last_accepted_edge;
    offered_sample_t tentative [$];
    bit              prefix_broken;
    longint          drops_cleared_edge;
    int unsigned     drops;
    bit              overrun;

    // Host side
    bit ctrl_request;
    bit ctrl_clear;
    bit frozen_read;
    bit core_reset_read;

    // Statistics
    int unsigned saturations [SITE_COUNT][2];
    int unsigned accepted_count;
    int unsigned dropped_count;

    function new();
      foreach (table_word[i])
        table_word[i] = '0;
      foreach (coefficient[p, w])
        coefficient[p][w] = '0;
      foreach (saturations[s, polarity])
        saturations[s][polarity] = 0;
      foreach (klystron_history[i])
        klystron_history[i] = '{re: 0, im: 0};
      foreach (reflected_history[g, i])
        reflected_history[g][i] = '{re: 0, im: 0};
      accepted_count = 0;
      dropped_count = 0;
      core_reset();
      fabric_reset();
      frozen_read = 1'b1;
      core_reset_read = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Quantiser
    // ------------------------------------------------------------------------

    function shortint quantise(longint value, site_t site);
      longint shifted;
      shifted = (value + 64'sd16384) >>> 15;
      if (shifted > 64'sd32767) begin
        saturations[site][0]++;
        return 16'sh7FFF;
      end
      if (shifted < -64'sd32768) begin
        saturations[site][1]++;
        return 16'sh8000;
      end
      return shortint'(shifted);
    endfunction

    function complex_t quantise_complex(longint re, longint im, site_t site);
      complex_t value;
      value.re = quantise(re, site);
      value.im = quantise(im, site);
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Resets and handshake
    // ------------------------------------------------------------------------

    function void core_reset();
      foreach (state[g])
        state[g] = '{re: 0, im: 0};
      foreach (delay[g]) begin
        delay[g] = 8'd1;
        round_trip[g] = 6'd1;
      end
      sample_number = '0;
      step_count = '0;
      any_accepted = 1'b0;
      last_accepted_edge = 0;
      tentative.delete();
      prefix_broken = 1'b0;
      drops_cleared_edge = 0;
      drops = 0;
      overrun = 1'b0;
      ctrl_request = 1'b1;
      ctrl_clear = 1'b1;
      frozen_read = 1'b1;
    endfunction

    function void fabric_reset();
      ctrl_request = 1'b1;
      ctrl_clear = 1'b1;
    endfunction

    // The core samples CLEAR_STATE when it sees the request low
    function void core_release();
      if (ctrl_clear) begin
        foreach (state[g])
          state[g] = '{re: 0, im: 0};
        step_count = '0;
      end
      prefix_broken = 1'b0;
    endfunction

    function void clear_drops(longint at_edge);
      drops = 0;
      overrun = 1'b0;
      drops_cleared_edge = at_edge;
    endfunction

    // ------------------------------------------------------------------------
    // Sample acceptance
    // ------------------------------------------------------------------------

    function void count_drop(longint at_edge, longint spacing, bit spacing_known);
      dropped_count++;
      if (at_edge < drops_cleared_edge)
        return;
      if (drops < 65535)
        drops++;
      if (spacing_known && spacing <= 42 && spacing % 16 != 0)
        overrun = 1'b1;
    endfunction

    // Offer a registered drive_valid at core edge 'at_edge'. An accepted sample
    // is stepped at once. While earlier samples are unsettled, later ones wait
    // in the same queue, because their spacing depends on the outcome.
    function offer_t offer(longint at_edge, complex_t drive, gate_t gate,
                           output cavity_output_t outputs [8]);
      longint spacing_base;
      longint spacing;
      bit     spacing_known;
      bit     spacing_ok;
      offered_sample_t sample;

      if (gate == GATE_RESET)
        return OFFER_IGNORED;

      // A tentative sample that must drop never becomes the spacing base
      spacing_known = any_accepted;
      spacing_base = last_accepted_edge;
      foreach (tentative[i])
        if (!tentative[i].must_drop) begin
          spacing_known = 1'b1;
          spacing_base = tentative[i].at_edge;
        end
      spacing = at_edge - spacing_base;
      spacing_ok = !spacing_known || spacing == 16 || spacing == 32 || spacing >= 43;

      if (spacing_ok && gate == GATE_OPEN && tentative.size() == 0) begin
        accept(at_edge, drive, outputs);
        return OFFER_ACCEPTED;
      end

      if (tentative.size() != 0 || (spacing_ok && gate == GATE_UNKNOWN)) begin
        sample.at_edge = at_edge;
        sample.drive = drive;
        sample.must_drop = !(spacing_ok && gate == GATE_UNKNOWN);
        tentative.push_back(sample);
        return OFFER_TENTATIVE;
      end

      count_drop(at_edge, spacing, spacing_known);
      return OFFER_DROPPED;
    endfunction

    function bit tentative_due(longint at_edge);
      return tentative.size() != 0 && tentative[0].at_edge + 32 == at_edge;
    endfunction

    // Settle the oldest tentative sample from what the outputs showed.
    // Returns 0 when a sample is accepted after a dropped one, or one that
    // had to be dropped is accepted.
    function bit resolve(bit accepted, output cavity_output_t outputs [8]);
      offered_sample_t sample;
      sample = tentative.pop_front();
      if (!accepted) begin
        if (!sample.must_drop)
          prefix_broken = 1'b1;
        count_drop(sample.at_edge, sample.at_edge - last_accepted_edge, any_accepted);
        return 1'b1;
      end
      if (sample.must_drop)
        return 1'b0;
      accept(sample.at_edge, sample.drive, outputs);
      return !prefix_broken;
    endfunction

    function void accept(longint at_edge, complex_t drive, output cavity_output_t outputs [8]);
      any_accepted = 1'b1;
      last_accepted_edge = at_edge;
      accepted_count++;
      step(drive, outputs);
    endfunction

    // ------------------------------------------------------------------------
    // Klystron
    // ------------------------------------------------------------------------

    function bit [8:0] table_index(complex_t drive);
      longint power;
      longint index;
      power = longint'(drive.re) * longint'(drive.re) + longint'(drive.im) * longint'(drive.im);
      index = power >> 22;
      return index > 511 ? 9'd511 : 9'(index);
    endfunction

    function complex_t klystron(complex_t drive);
      complex_t gain;
      gain = word_to_complex(table_word[table_index(drive)]);
      return quantise_complex(product_re(drive, gain), product_im(drive, gain), SITE_KLYSTRON);
    endfunction

    // ------------------------------------------------------------------------
    // Station step
    // ------------------------------------------------------------------------

    function void step(complex_t drive, output cavity_output_t outputs [8]);
      complex_t klystron_out;
      complex_t tap;
      complex_t old_reflection;
      complex_t forward_wave;
      complex_t reflected_wave;
      complex_t w, l, a, b, c, p, d_rf, d_fr;
      bit [63:0] word0, word1, word2, word3;
      int pipeline;
      int local_cavity;
      int base;
      bit [7:0] n;
      bit [7:0] m;

      sample_number = sample_number + 8'd1;
      if (step_count != 8'd255)
        step_count = step_count + 8'd1;
      n = sample_number;
      m = step_count;

      klystron_out = klystron(drive);
      klystron_history[n] = klystron_out;

      for (int g = 0; g < 8; g++) begin
        pipeline = g / 4;
        local_cavity = g % 4;
        base = 16 * local_cavity;
        word0 = coefficient[pipeline][base + 0];
        word1 = coefficient[pipeline][base + 1];
        word2 = coefficient[pipeline][base + 2];
        word3 = coefficient[pipeline][base + 3];
        w    = word_to_complex(word0[63:32]);
        l    = word_to_complex(word0[31:0]);
        a    = word_to_complex(word1[63:32]);
        b    = word_to_complex(word1[31:0]);
        c    = word_to_complex(word2[63:32]);
        p    = word_to_complex(word2[31:0]);
        d_rf = word_to_complex(word3[63:32]);
        d_fr = word_to_complex(word3[31:0]);

        // Masks after a clear
        if (delay[g] > m)
          tap = '{re: 0, im: 0};
        else
          tap = klystron_history[8'(n + 8'd1 - delay[g])];
        if (8'(round_trip[g]) >= m)
          old_reflection = '{re: 0, im: 0};
        else
          old_reflection = reflected_history[g][5'(n - 8'(round_trip[g]))];

        forward_wave = quantise_complex(
          product_re(w, tap) + product_re(l, old_reflection),
          product_im(w, tap) + product_im(l, old_reflection),
          SITE_FORWARD_WAVE);

        state[g] = quantise_complex(
          product_re(a, state[g]) + product_re(b, forward_wave),
          product_im(a, state[g]) + product_im(b, forward_wave),
          SITE_STATE);

        reflected_wave = quantise_complex(
          product_re(c, state[g]) - (longint'(forward_wave.re) <<< 15),
          product_im(c, state[g]) - (longint'(forward_wave.im) <<< 15),
          SITE_REFLECTED_WAVE);

        outputs[g].probe = quantise_complex(
          product_re(p, state[g]),
          product_im(p, state[g]),
          SITE_PROBE);

        outputs[g].forward = quantise_complex(
          product_re(d_rf, reflected_wave) + (longint'(forward_wave.re) <<< 15),
          product_im(d_rf, reflected_wave) + (longint'(forward_wave.im) <<< 15),
          SITE_FORWARD_OUT);

        outputs[g].reflected = quantise_complex(
          product_re(d_fr, forward_wave) + (longint'(reflected_wave.re) <<< 15),
          product_im(d_fr, forward_wave) + (longint'(reflected_wave.im) <<< 15),
          SITE_REFLECTED_OUT);

        reflected_history[g][5'(n)] = reflected_wave;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------------

    // Expected response of a taken transfer. Returns 1 for ERROR.
    function bit host_expect(bit write, bit [15:0] address, bit [31:0] write_data,
                             bit [2:0] size, output bit [31:0] read_data);
      region_t region;
      bit      frozen_update;
      int      index;

      read_data = '0;
      region = decode(address);
      frozen_update = ctrl_request && frozen_read && !core_reset_read;

      if (size != 3'd2 || address[1:0] != 2'b00 || region == REGION_NONE)
        return 1'b1;

      case (region)
        REGION_ID: begin
          if (write)
            return 1'b1;
          read_data = ID_VALUE;
        end
        REGION_STATUS: begin
          if (write)
            return 1'b1;
          read_data = {29'd0, overrun, core_reset_read, frozen_read};
        end
        REGION_CTRL: begin
          if (write && core_reset_read)
            return 1'b1;
          if (write && write_data[0] && (ctrl_request || frozen_read))
            return 1'b1;
          if (write && !write_data[0] && !(ctrl_request && frozen_read))
            return 1'b1;
          read_data = {30'd0, ctrl_clear, ctrl_request};
        end
        REGION_DROPS: begin
          if (core_reset_read)
            return 1'b1;
          read_data = {16'd0, 16'(drops)};
        end
        REGION_CAVITY: begin
          if (!frozen_update)
            return 1'b1;
          index = (address - ADDRESS_CAVITY) >> 2;
          if (write && (write_data[7:0] == 8'd0 || write_data[21:16] == 6'd0 || write_data[21:16] > 6'd32))
            return 1'b1;
          read_data = {10'd0, round_trip[index], 8'd0, delay[index]};
        end
        REGION_TABLE: begin
          if (!frozen_update)
            return 1'b1;
          read_data = table_word[(address - ADDRESS_TABLE) >> 2];
        end
        REGION_COEF: begin
          if (!frozen_update)
            return 1'b1;
          index = (address - ADDRESS_COEF) >> 3;
          if (address[2])
            read_data = coefficient[index / 64][index % 64][63:32];
          else
            read_data = coefficient[index / 64][index % 64][31:0];
        end
        default:
          return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // Effect of a write that completed with OKAY
    function void host_apply(bit [15:0] address, bit [31:0] write_data, longint core_edge);
      int index;
      case (decode(address))
        REGION_CTRL: begin
          if (write_data[0]) begin
            ctrl_request = 1'b1;
            ctrl_clear = write_data[1];
          end
          else begin
            ctrl_request = 1'b0;
          end
        end
        REGION_DROPS:
          clear_drops(core_edge);
        REGION_CAVITY: begin
          index = (address - ADDRESS_CAVITY) >> 2;
          delay[index] = write_data[7:0];
          round_trip[index] = write_data[21:16];
        end
        REGION_TABLE:
          table_word[(address - ADDRESS_TABLE) >> 2] = write_data;
        REGION_COEF: begin
          index = (address - ADDRESS_COEF) >> 3;
          if (address[2])
            coefficient[index / 64][index % 64][63:32] = write_data;
          else
            coefficient[index / 64][index % 64][31:0] = write_data;
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage

// ============================================================================
// woodruff_cem_tb.sv : self-checking testbench of the emulator
// ============================================================================

`timescale 1ns / 1ps

module woodruff_cem_tb;

  import woodruff_cem_model_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b1;

  logic [15:0] drive_i = '0;
  logic [15:0] drive_q = '0;
  logic        drive_valid = 1'b0;

  logic [15:0] emu0_fwd_i;
  logic [15:0] emu0_fwd_q;
  logic [15:0] emu0_refl_i;
  logic [15:0] emu0_refl_q;
  logic [15:0] emu0_probe_i;
  logic [15:0] emu0_probe_q;
  logic [2:0]  emu0_cavity;
  logic        emu0_valid;
  logic [15:0] emu1_fwd_i;
  logic [15:0] emu1_fwd_q;
  logic [15:0] emu1_refl_i;
  logic [15:0] emu1_refl_q;
  logic [15:0] emu1_probe_i;
  logic [15:0] emu1_probe_q;
  logic [2:0]  emu1_cavity;
  logic        emu1_valid;

  logic        ahb_hresetn = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Another slave's data phase holds the bus
  logic        foreign_wait = 1'b0;

  assign ahb_hready = ahb_hreadyout && !foreign_wait;

  woodruff_cem dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .drive_i       (drive_i),
    .drive_q       (drive_q),
    .drive_valid   (drive_valid),
    .emu0_fwd_i    (emu0_fwd_i),
    .emu0_fwd_q    (emu0_fwd_q),
    .emu0_refl_i   (emu0_refl_i),
    .emu0_refl_q   (emu0_refl_q),
    .emu0_probe_i  (emu0_probe_i),
    .emu0_probe_q  (emu0_probe_q),
    .emu0_cavity   (emu0_cavity),
    .emu0_valid    (emu0_valid),
    .emu1_fwd_i    (emu1_fwd_i),
    .emu1_fwd_q    (emu1_fwd_q),
    .emu1_refl_i   (emu1_refl_i),
    .emu1_refl_q   (emu1_refl_q),
    .emu1_probe_i  (emu1_probe_i),
    .emu1_probe_q  (emu1_probe_q),
    .emu1_cavity   (emu1_cavity),
    .emu1_valid    (emu1_valid),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Settings and bookkeeping
  // ==========================================================================

  localparam real     FABRIC_PERIOD   = 20.0;
  localparam realtime RESET_MINIMUM   = 100.0;
  localparam int      MAXIMUM_ERRORS  = 25;

  woodruff_cem_model model;

  string   test_name = "workload";
  int      seed = 1;
  real     core_period = 8.695;
  real     core_high = 4.348;
  real     core_low = 4.347;
  real     core_start = 0.0;
  real     fabric_start = 0.0;
  realtime watchdog_limit = 2.0e6;

  int      error_count = 0;
  int      wait_state_count = 0;
  bit      checking = 1'b0;

  longint  core_edge = 0;
  longint  fabric_edge = 0;
  realtime core_last_toggle = 0.0;
  realtime core_next_toggle = 0.0;
  realtime fabric_last_toggle = 0.0;
  realtime fabric_next_toggle = 0.0;

  task automatic fail(string message);
    error_count++;
    $display("CHECK FAIL at %0.1f ns, core edge %0d, fabric edge %0d: %s",
             $realtime, core_edge, fabric_edge, message);
    if (error_count >= MAXIMUM_ERRORS)
      finish_bench();
  endtask

  task automatic note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic shortint random_signed(int limit);
    return shortint'(random_range(-limit, limit));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    #(core_start);
    forever begin
      core_edge++;
      clk_core = 1'b1;
      core_last_toggle = $realtime;
      core_next_toggle = $realtime + core_high;
      #(core_high);
      clk_core = 1'b0;
      core_last_toggle = $realtime;
      core_next_toggle = $realtime + core_low;
      #(core_low);
    end
  endtask

  task automatic run_fabric_clock();
    #(fabric_start);
    forever begin
      fabric_edge++;
      clk_fabric = 1'b1;
      fabric_last_toggle = $realtime;
      fabric_next_toggle = $realtime + FABRIC_PERIOD / 2.0;
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = 1'b0;
      fabric_last_toggle = $realtime;
      fabric_next_toggle = $realtime + FABRIC_PERIOD / 2.0;
      #(FABRIC_PERIOD / 2.0);
    end
  endtask

  // Asynchronous inputs change only away from every clock edge, because the
  // netlist runs without delays and an edge tie would be a race.
  function automatic real clock_phase(realtime t, real start, real period);
    real since;
    since = t - start;
    return since - $floor(since / period) * period;
  endfunction

  function automatic bit quiet_at(realtime t);
    real core_phase;
    real fabric_phase;
    core_phase = clock_phase(t, core_start, core_period);
    fabric_phase = clock_phase(t, fabric_start, FABRIC_PERIOD);
    if (core_phase < 0.6 || core_phase > core_period - 0.6)
      return 1'b0;
    if (core_phase > core_high - 0.6 && core_phase < core_high + 0.6)
      return 1'b0;
    if (fabric_phase < 0.6 || fabric_phase > FABRIC_PERIOD - 0.6)
      return 1'b0;
    if (fabric_phase > FABRIC_PERIOD / 2.0 - 0.6 && fabric_phase < FABRIC_PERIOD / 2.0 + 0.6)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit first_half_at(realtime t);
    return clock_phase(t, fabric_start, FABRIC_PERIOD) < FABRIC_PERIOD / 2.0;
  endfunction

  function automatic realtime next_quiet(realtime t);
    realtime candidate;
    candidate = t;
    while (!quiet_at(candidate))
      candidate = candidate + 0.1;
    return candidate;
  endfunction

  // Falling edge of clk_fabric at or after t
  function automatic realtime next_fabric_fall(realtime t);
    real phase;
    phase = clock_phase(t, fabric_start, FABRIC_PERIOD);
    if (phase <= FABRIC_PERIOD / 2.0)
      return t + FABRIC_PERIOD / 2.0 - phase;
    return t + 1.5 * FABRIC_PERIOD - phase;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_quiet();
    wait_until(next_quiet($realtime));
  endtask

  // ==========================================================================
  // Core reset and test mode
  // ==========================================================================

  // The procedures set these levels and this process drives the ports.
  // Under Verilator a write from class code triggers nothing, so logic that
  // reads the signal runs only when something else wakes it. The test-mode
  // reset select then waited for the reset synchroniser's clock, and a
  // release written from a class reached the core one edge late.
  logic core_reset_level = 1'b1;
  logic test_mode_level = 1'b0;
  event level_change;

  always @(level_change) begin
    rst_core_n = core_reset_level;
    test_mode = test_mode_level;
  end

  task automatic drive_core_reset(logic value);
    core_reset_level = value;
    -> level_change;
  endtask

  task automatic drive_test_mode(logic value);
    test_mode_level = value;
    -> level_change;
  endtask

  // ==========================================================================
  // Drive traffic
  // ==========================================================================

  typedef struct {
    int       gap;
    complex_t value;
  } drive_event_t;

  typedef struct {
    int             cavity;
    cavity_output_t value;
    longint         drive_edge;
  } expected_t;

  drive_event_t  drive_plan [$];
  bit            drive_hold = 1'b0;
  longint        last_drive_edge = -1000;
  longint        next_drive_edge = -1;
  gate_t         core_gate = GATE_RESET;

  // Drives registered after this time are counted after a core reset, or -1
  realtime       counted_after = -1.0;

  expected_t      expected [longint];
  cavity_output_t hold_value [2];
  int             hold_cavity [2];
  bit             hold_known [2];

  // Figures
  bit     measuring = 1'b0;
  longint latency_minimum = 0;
  longint latency_maximum = 0;
  int     latency_count = 0;
  longint interval_maximum = 0;
  longint interval_minimum = 0;
  longint last_cavity0_edge = -1;
  int     outputs_seen = 0;

  function automatic cavity_output_t observed(int pipeline);
    cavity_output_t value;
    if (pipeline == 0) begin
      value.forward   = '{re: shortint'(emu0_fwd_i),   im: shortint'(emu0_fwd_q)};
      value.reflected = '{re: shortint'(emu0_refl_i),  im: shortint'(emu0_refl_q)};
      value.probe     = '{re: shortint'(emu0_probe_i), im: shortint'(emu0_probe_q)};
    end
    else begin
      value.forward   = '{re: shortint'(emu1_fwd_i),   im: shortint'(emu1_fwd_q)};
      value.reflected = '{re: shortint'(emu1_refl_i),  im: shortint'(emu1_refl_q)};
      value.probe     = '{re: shortint'(emu1_probe_i), im: shortint'(emu1_probe_q)};
    end
    return value;
  endfunction

  function automatic bit output_equal(cavity_output_t x, cavity_output_t y);
    return complex_equal(x.forward, y.forward) && complex_equal(x.reflected, y.reflected)
        && complex_equal(x.probe, y.probe);
  endfunction

  function automatic string output_text(cavity_output_t x);
    return $sformatf("fwd (%0d, %0d) refl (%0d, %0d) probe (%0d, %0d)",
                     x.forward.re, x.forward.im, x.reflected.re, x.reflected.im,
                     x.probe.re, x.probe.im);
  endfunction

  function automatic longint expected_key(longint at_edge, int pipeline);
    return at_edge * 2 + longint'(pipeline);
  endfunction

  task automatic push_expected(longint drive_edge, cavity_output_t outputs [8]);
    expected_t entry;
    longint key;
    for (int g = 0; g < 8; g++) begin
      entry.cavity = g;
      entry.value = outputs[g];
      entry.drive_edge = drive_edge;
      key = expected_key(drive_edge + 32 + 4 * (g % 4), g / 4);
      if (expected.exists(key))
        fail($sformatf("testbench: two outputs expected at edge %0d", drive_edge + 32 + 4 * (g % 4)));
      expected[key] = entry;
    end
  endtask

  task automatic flush_core_expectations();
    expected.delete();
    hold_known[0] = 1'b0;
    hold_known[1] = 1'b0;
    last_cavity0_edge = -1;
  endtask

  function automatic bit outputs_pending();
    return expected.num() != 0 || model.tentative.size() != 0;
  endfunction

  task automatic resolve_tentative(longint at_edge);
    cavity_output_t outputs [8];
    longint sample_edge;
    bit accepted;
    while (model.tentative_due(at_edge)) begin
      sample_edge = model.tentative[0].at_edge;
      accepted = emu0_valid == 1'b1 && emu0_cavity == 3'd0;
      if (!model.resolve(accepted, outputs))
        fail($sformatf("sample driven at edge %0d accepted after a drop in the request window, or against the spacing rule",
                       sample_edge));
      if (accepted)
        push_expected(sample_edge, outputs);
    end
  endtask

  task automatic check_pipeline(int pipeline, longint at_edge);
    expected_t      entry;
    cavity_output_t seen;
    bit             valid;
    int             cavity;
    longint         key;

    seen = observed(pipeline);
    valid = pipeline == 0 ? emu0_valid : emu1_valid;
    cavity = pipeline == 0 ? int'(emu0_cavity) : int'(emu1_cavity);
    key = expected_key(at_edge, pipeline);

    if (expected.exists(key)) begin
      entry = expected[key];
      expected.delete(key);
      if (!valid) begin
        fail($sformatf("emu%0d: no output at edge %0d, expected cavity %0d of the sample registered at edge %0d: %s",
                       pipeline, at_edge, entry.cavity, entry.drive_edge, output_text(entry.value)));
        return;
      end
      outputs_seen++;
      if (cavity != entry.cavity || !output_equal(seen, entry.value))
        fail($sformatf("emu%0d at edge %0d (sample of edge %0d, step latency %0d): expected cavity %0d %s, seen cavity %0d %s",
                       pipeline, at_edge, entry.drive_edge, at_edge - entry.drive_edge, entry.cavity,
                       output_text(entry.value), cavity, output_text(seen)));
      hold_value[pipeline] = seen;
      hold_cavity[pipeline] = cavity;
      hold_known[pipeline] = 1'b1;

      if (measuring && pipeline == 1 && entry.cavity == 7) begin
        if (latency_count == 0 || at_edge - entry.drive_edge > latency_maximum)
          latency_maximum = at_edge - entry.drive_edge;
        if (latency_count == 0 || at_edge - entry.drive_edge < latency_minimum)
          latency_minimum = at_edge - entry.drive_edge;
        latency_count++;
      end
      if (pipeline == 0 && entry.cavity == 0) begin
        if (measuring && last_cavity0_edge >= 0) begin
          if (interval_maximum == 0 || at_edge - last_cavity0_edge > interval_maximum)
            interval_maximum = at_edge - last_cavity0_edge;
          if (interval_minimum == 0 || at_edge - last_cavity0_edge < interval_minimum)
            interval_minimum = at_edge - last_cavity0_edge;
        end
        last_cavity0_edge = at_edge;
      end
      return;
    end

    if (valid) begin
      fail($sformatf("emu%0d: unexpected output at edge %0d, cavity %0d %s",
                     pipeline, at_edge, cavity, output_text(seen)));
      hold_value[pipeline] = seen;
      hold_cavity[pipeline] = cavity;
      hold_known[pipeline] = 1'b1;
      return;
    end

    // The pipeline datapath clock gate is not observable here. Every register
    // behind it is loaded in a pass before it is read, so a gate left open on
    // an idle pipeline changes only activity, and the bench does not reach
    // inside the design (block specification, sections 3.6 and 7).
    if (hold_known[pipeline] && (cavity != hold_cavity[pipeline] || !output_equal(seen, hold_value[pipeline]))) begin
      fail($sformatf("emu%0d: outputs changed without valid at edge %0d: held cavity %0d %s, seen cavity %0d %s",
                     pipeline, at_edge, hold_cavity[pipeline], output_text(hold_value[pipeline]),
                     cavity, output_text(seen)));
      hold_value[pipeline] = seen;
      hold_cavity[pipeline] = cavity;
    end
  endtask

  task automatic generate_drive(longint at_edge);
    cavity_output_t outputs [8];
    drive_event_t   event_now;
    offer_t         outcome;

    if (core_gate == GATE_RESET && counted_after >= 0.0 && $realtime + core_low > counted_after) begin
      core_gate = GATE_CLOSED;
      counted_after = -1.0;
    end

    drive_valid = 1'b0;
    drive_i = 16'($urandom());
    drive_q = 16'($urandom());
    if (drive_plan.size() == 0)
      return;
    if (next_drive_edge < 0)
      next_drive_edge = last_drive_edge + drive_plan[0].gap > at_edge ? last_drive_edge + drive_plan[0].gap : at_edge;
    if (drive_hold || at_edge < next_drive_edge)
      return;

    event_now = drive_plan.pop_front();
    next_drive_edge = -1;
    last_drive_edge = at_edge;
    drive_valid = 1'b1;
    drive_i = event_now.value.re;
    drive_q = event_now.value.im;
    outcome = model.offer(at_edge, event_now.value, core_gate, outputs);
    if (outcome == OFFER_ACCEPTED)
      push_expected(at_edge, outputs);
  endtask

  // Outputs are sampled at the falling edge, where they hold the value that
  // the next rising edge registers.
  always @(negedge clk_core) begin
    if (checking) begin
      resolve_tentative(core_edge + 1);
      check_pipeline(0, core_edge + 1);
      check_pipeline(1, core_edge + 1);
    end
    generate_drive(core_edge + 1);
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        select;
    int        foreign_cycles;
    int        id;
  } transfer_t;

  transfer_t  host_queue [$];
  transfer_t  address_slot;
  transfer_t  data_slot;
  bit         address_busy = 1'b0;
  bit         address_taken = 1'b0;
  bit         data_busy = 1'b0;
  bit         error_first = 1'b0;
  int         data_waits = 0;
  int         foreign_left = 0;
  int         next_transfer_id = 0;
  longint     fabric_assert_edge = -1;
  longint     fabric_release_edge = -1;
  realtime    fabric_reset_time = 0.0;
  int         last_done_id = -1;

  bit         result_done [int];
  bit         result_lost [int];
  bit         result_error [int];
  bit [31:0]  result_data [int];
  int         result_waits [int];
  realtime    result_taken_time [int];
  realtime    result_done_time [int];

  task automatic lose_transfer(int id);
    result_lost[id] = 1'b1;
    result_done[id] = 1'b0;
  endtask

  task automatic host_idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom());
    ahb_hwrite = 1'($urandom());
    ahb_hsize = 3'd2;
  endtask

  task automatic host_cycle();
    if (fabric_assert_edge == fabric_edge) begin
      ahb_hresetn = 1'b0;
      fabric_reset_time = $realtime;
      fabric_assert_edge = -1;
    end

    if (!ahb_hresetn) begin
      if (last_done_id >= 0 && result_done[last_done_id]
          && result_done_time[last_done_id] + FABRIC_PERIOD / 2.0 > fabric_reset_time)
        lose_transfer(last_done_id);
      if (data_busy)
        lose_transfer(data_slot.id);
      if (address_busy)
        lose_transfer(address_slot.id);
      data_busy = 1'b0;
      address_busy = 1'b0;
      address_taken = 1'b0;
      error_first = 1'b0;
      foreign_wait = 1'b0;
      foreign_left = 0;
      if (fabric_release_edge != fabric_edge) begin
        host_idle_bus();
        return;
      end
      ahb_hresetn = 1'b1;
      fabric_release_edge = -1;
    end

    if (address_taken) begin
      data_slot = address_slot;
      data_busy = 1'b1;
      address_busy = 1'b0;
      data_waits = 0;
      error_first = 1'b0;
      result_taken_time[data_slot.id] = $realtime - FABRIC_PERIOD / 2.0;
      ahb_hwdata = data_slot.write ? data_slot.data : $urandom();
    end
    address_taken = 1'b0;

    if (data_busy) begin
      if (ahb_hresp && !ahb_hreadyout) begin
        if (error_first)
          fail("AHB: ERROR response held low for more than one cycle");
        error_first = 1'b1;
      end
      else if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first)
          fail($sformatf("AHB: one-cycle ERROR response to address 0x%04h", data_slot.address));
        if (!ahb_hresp && error_first)
          fail($sformatf("AHB: ERROR first cycle followed by OKAY at address 0x%04h", data_slot.address));
        result_done[data_slot.id] = 1'b1;
        result_error[data_slot.id] = ahb_hresp;
        result_data[data_slot.id] = ahb_hrdata;
        result_waits[data_slot.id] = data_waits;
        result_done_time[data_slot.id] = $realtime;
        last_done_id = data_slot.id;
        data_busy = 1'b0;
      end
      else begin
        if (error_first)
          fail("AHB: ERROR first cycle followed by a wait state");
        data_waits++;
      end
    end
    else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB: idle slave shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end

    if (foreign_left > 0)
      foreign_left--;
    if (!address_busy && host_queue.size() != 0) begin
      address_slot = host_queue.pop_front();
      address_busy = 1'b1;
      if (address_slot.foreign_cycles > 0 && !data_busy)
        foreign_left = address_slot.foreign_cycles;
    end
    foreign_wait = foreign_left > 0;

    if (address_busy) begin
      ahb_hsel = address_slot.select;
      ahb_haddr = address_slot.address;
      ahb_htrans = address_slot.trans;
      ahb_hwrite = address_slot.write;
      ahb_hsize = address_slot.size;
    end
    else begin
      host_idle_bus();
    end
    address_taken = address_busy && ahb_hreadyout && !foreign_wait;
  endtask

  always @(negedge clk_fabric)
    host_cycle();

  task automatic finish_bench();
    if (wait_state_count > 1)
      fail($sformatf("%0d fabric register transfers in all had the wrong number of wait states", wait_state_count));
    if (error_count == 0 && outputs_pending())
      fail($sformatf("%0d outputs still expected at the end", expected.num()));
    $display("%s: %0d samples accepted, %0d dropped, %0d outputs checked, %0d errors",
             test_name, model.accepted_count, model.dropped_count, outputs_seen, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Procedures
  // ==========================================================================

  // Kept in a class so that each procedure is compiled once and not
  // expanded at every call
  class procedures;

    task automatic host_submit(bit write, bit [15:0] address, bit [31:0] data, bit [2:0] size,
                               bit [1:0] trans, bit select, int foreign_cycles, output int id);
      transfer_t item;
      id = next_transfer_id;
      next_transfer_id++;
      item.write = write;
      item.address = address;
      item.data = data;
      item.size = size;
      item.trans = trans;
      item.select = select;
      item.foreign_cycles = foreign_cycles;
      item.id = id;
      result_done[id] = 1'b0;
      result_lost[id] = 1'b0;
      result_error[id] = 1'b0;
      result_data[id] = '0;
      result_waits[id] = 0;
      host_queue.push_back(item);
    endtask

    task automatic host_wait(int id);
      int guard;
      guard = 0;
      while (!result_done[id] && !result_lost[id]) begin
        @(negedge clk_fabric);
        #0.01;
        guard++;
        if (guard > 4000) begin
          fail($sformatf("AHB: transfer %0d never completed", id));
          lose_transfer(id);
        end
      end
    endtask

    task automatic host_access(bit write, bit [15:0] address, bit [31:0] data,
                               output bit error, output bit [31:0] read_data);
      int id;
      host_submit(write, address, data, 3'd2, 2'b10, 1'b1, 0, id);
      host_wait(id);
      error = result_error[id] || result_lost[id];
      read_data = result_data[id];
    endtask

    // Compare a finished transfer with the model and apply its effect
    task automatic host_compare(int id, bit write, bit [15:0] address, bit [31:0] data, bit [2:0] size,
                                bit expect_error, bit [31:0] expect_data, string label);
      region_t region;
      string   access;
      access = $sformatf("%s %s 0x%04h%s", label, write ? "write" : "read", address,
                         write ? $sformatf(" data 0x%08h", data) : "");
      if (result_lost[id]) begin
        fail($sformatf("%s: transfer lost", access));
        return;
      end
      if (result_error[id] != expect_error) begin
        fail($sformatf("%s: expected %s, seen %s", access, expect_error ? "ERROR" : "OKAY",
                       result_error[id] ? "ERROR" : "OKAY"));
        return;
      end
      if (!write && expect_error && result_data[id] != 32'd0)
        fail($sformatf("%s: refused read returned 0x%08h", access, result_data[id]));
      if (!write && !expect_error && result_data[id] != expect_data)
        fail($sformatf("%s: read 0x%08h, expected 0x%08h", access, result_data[id], expect_data));
      region = decode(address);
      if (!expect_error && (region == REGION_ID || region == REGION_CTRL || region == REGION_STATUS)
          && result_waits[id] != ((write && region == REGION_CTRL) ? 1 : 0)) begin
        wait_state_count++;
        if (wait_state_count == 1)
          fail($sformatf("%s: fabric register served with %0d wait states", access, result_waits[id]));
      end
      if (write && !expect_error)
        model.host_apply(address, data, core_edge);
    endtask

    task automatic host_check(bit write, bit [15:0] address, bit [31:0] data,
                              bit [2:0] size = 3'd2, string label = "");
      bit        expect_error;
      bit [31:0] expect_data;
      int        id;
      expect_error = model.host_expect(write, address, data, size, expect_data);
      host_submit(write, address, data, size, 2'b10, 1'b1, 0, id);
      host_wait(id);
      host_compare(id, write, address, data, size, expect_error, expect_data, label);
    endtask

    task automatic expect_error(bit write, bit [15:0] address, bit [31:0] data,
                                bit [2:0] size = 3'd2, string label = "");
      bit [31:0] unused;
      if (!model.host_expect(write, address, data, size, unused))
        fail($sformatf("testbench: %s 0x%04h expected to be refused by the model", label, address));
      host_check(write, address, data, size, label);
    endtask

    // Two transfers back to back, the second in the data phase of the first
    task automatic host_pair(bit write1, bit [15:0] address1, bit [31:0] data1,
                             bit write2, bit [15:0] address2, bit [31:0] data2, string label);
      bit        error1, error2;
      bit [31:0] read1, read2;
      int        id1, id2;
      error1 = model.host_expect(write1, address1, data1, 3'd2, read1);
      host_submit(write1, address1, data1, 3'd2, 2'b10, 1'b1, 0, id1);
      host_submit(write2, address2, data2, 3'd2, 2'b10, 1'b1, 0, id2);
      host_wait(id1);
      host_compare(id1, write1, address1, data1, 3'd2, error1, read1, {label, " first"});
      error2 = model.host_expect(write2, address2, data2, 3'd2, read2);
      host_wait(id2);
      if (result_taken_time[id2] > result_done_time[id1] + FABRIC_PERIOD)
        fail($sformatf("%s: second transfer not taken in the cycle after the first", label));
      host_compare(id2, write2, address2, data2, 3'd2, error2, read2, {label, " second"});
    endtask

    function automatic bit [31:0] cavity_word(int d, int r);
      return {10'd0, 6'(r), 8'd0, 8'(d)};
    endfunction

    function automatic bit [15:0] coefficient_address(int pipeline, int word, bit high);
      return 16'(ADDRESS_COEF + 16'h200 * pipeline + 8 * word + (high ? 4 : 0));
    endfunction

    // ==========================================================================
    // Status and handshake
    // ==========================================================================

    task automatic wait_status(bit [31:0] mask, bit [31:0] value, string what);
      bit        error;
      bit [31:0] data;
      for (int i = 0; i < 600; i++) begin
        host_access(1'b0, ADDRESS_STATUS, 32'd0, error, data);
        if (error) begin
          fail("STATUS read refused");
          return;
        end
        if ((data & mask) == value) begin
          model.frozen_read = data[0];
          model.core_reset_read = data[1];
          return;
        end
      end
      fail($sformatf("timeout waiting for %s (STATUS 0x%08h)", what, data));
    endtask

    task automatic wait_frozen(bit value);
      wait_status(32'h3, {30'd0, 1'b0, value}, value ? "FROZEN = 1" : "FROZEN = 0");
    endtask

    task automatic wait_outputs_done();
      int guard;
      guard = 0;
      while (drive_plan.size() != 0 || outputs_pending()) begin
        @(negedge clk_core);
        guard++;
        if (guard > 40000) begin
          fail("timeout waiting for the drive plan and outputs to finish");
          return;
        end
      end
      repeat (2) @(negedge clk_core);
    endtask

    task automatic request_update(bit clear);
      core_gate = GATE_UNKNOWN;
      host_check(1'b1, ADDRESS_CTRL, {30'd0, clear, 1'b1}, 3'd2, "request");
      repeat (8) @(negedge clk_core);
      core_gate = GATE_CLOSED;
      wait_frozen(1'b1);
      if (expected.num() != 0)
        fail($sformatf("FROZEN read 1 with %0d outputs still to come", expected.num()));
    endtask

    task automatic release_update(bit [31:0] value = 32'd0);
      drive_hold = 1'b1;
      core_gate = GATE_UNKNOWN;
      host_check(1'b1, ADDRESS_CTRL, value, 3'd2, "release");
      model.core_release();
      wait_frozen(1'b0);
      core_gate = GATE_OPEN;
      drive_hold = 1'b0;
    endtask

    task automatic check_drops();
      while (model.tentative.size() != 0)
        @(negedge clk_core);
      repeat (8) @(negedge clk_fabric);
      host_check(1'b0, ADDRESS_DROPS, 32'd0, 3'd2, "drop count");
      host_check(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, "status");
    endtask

    // ==========================================================================
    // Configuration
    // ==========================================================================

    typedef enum int {
      COEFFICIENTS_MODERATE,
      COEFFICIENTS_EXTREME
    } coefficient_kind_t;

    function automatic bit [31:0] moderate_coefficient(int which);
      shortint re;
      shortint im;
      case (which)
        0: begin re = random_signed(16000); im = random_signed(16000); end
        1: begin re = random_signed(9000);  im = random_signed(9000);  end
        2: begin re = shortint'(random_range(24000, 31000)); im = random_signed(6000); end
        3: begin re = random_signed(12000); im = random_signed(12000); end
        4: begin re = random_signed(20000); im = random_signed(20000); end
        5: begin re = random_signed(26000); im = random_signed(26000); end
        default: begin re = random_signed(3000); im = random_signed(3000); end
      endcase
      return {re, im};
    endfunction

    function automatic bit [31:0] extreme_coefficient();
      case ($urandom_range(5, 0))
        0: return 32'h7FFF_7FFF;
        1: return 32'h8000_8000;
        2: return 32'h7FFF_8000;
        3: return 32'h8000_7FFF;
        4: return {16'h7FFF, 16'($urandom())};
        default: return $urandom();
      endcase
    endfunction

    task automatic load_table(bit extreme);
      bit [31:0] word;
      for (int i = 0; i < 512; i++) begin
        if (extreme)
          word = extreme_coefficient();
        else
          word = $urandom();
        host_check(1'b1, 16'(ADDRESS_TABLE + 4 * i), word, 3'd2, "table");
      end
    endtask

    task automatic load_coefficients(coefficient_kind_t kind, bit every_word);
      bit [31:0] half [8];
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 4; c++) begin
          for (int k = 0; k < 8; k++)
            half[k] = kind == COEFFICIENTS_MODERATE ? moderate_coefficient(k) : extreme_coefficient();
          // W, L, A, B, C, P, D_rf, D_fr in word order
          for (int w = 0; w < 4; w++) begin
            host_check(1'b1, coefficient_address(p, 16 * c + w, 1'b1), half[2 * w], 3'd2, "coefficient");
            host_check(1'b1, coefficient_address(p, 16 * c + w, 1'b0), half[2 * w + 1], 3'd2, "coefficient");
          end
          if (every_word) begin
            for (int w = 4; w < 16; w++) begin
              host_check(1'b1, coefficient_address(p, 16 * c + w, 1'b1), $urandom(), 3'd2, "spare word");
              host_check(1'b1, coefficient_address(p, 16 * c + w, 1'b0), $urandom(), 3'd2, "spare word");
            end
          end
        end
      end
    endtask

    task automatic set_cavity(int g, int d, int r);
      host_check(1'b1, 16'(ADDRESS_CAVITY + 4 * g), cavity_word(d, r), 3'd2, "cavity");
    endtask

    // A coefficient write that also reads (write-through) is not observable,
    // because the host and the pipeline use read data only after a read of
    // their own (block specification, section 3.6).
    task automatic read_back(int count);
      int p;
      int w;
      for (int g = 0; g < 8; g++)
        host_check(1'b0, 16'(ADDRESS_CAVITY + 4 * g), 32'd0, 3'd2, "cavity readback");
      for (int i = 0; i < count; i++) begin
        host_check(1'b0, 16'(ADDRESS_TABLE + 4 * $urandom_range(511, 0)), 32'd0, 3'd2, "table readback");
        p = $urandom_range(1, 0);
        w = 16 * $urandom_range(3, 0) + $urandom_range(3, 0);
        host_check(1'b0, coefficient_address(p, w, 1'($urandom())), 32'd0, 3'd2, "coefficient readback");
      end
    endtask

    // ==========================================================================
    // Drive plans
    // ==========================================================================

    typedef enum int {
      DRIVE_MODERATE,
      DRIVE_FULL,
      DRIVE_EXTREME,
      DRIVE_STEP
    } drive_kind_t;

    complex_t step_value = '{re: 16'sd12000, im: -16'sd7000};

    function automatic complex_t drive_value(drive_kind_t kind);
      complex_t value;
      case (kind)
        DRIVE_MODERATE: begin
          value.re = random_signed(20000);
          value.im = random_signed(20000);
        end
        DRIVE_FULL: begin
          value.re = shortint'($urandom());
          value.im = shortint'($urandom());
        end
        DRIVE_EXTREME: begin
          case ($urandom_range(7, 0))
            0: value = '{re: 16'sh7FFF, im: 16'sh7FFF};
            1: value = '{re: 16'sh8000, im: 16'sh8000};
            2: value = '{re: 16'sh7FFF, im: 16'sh0000};
            3: value = '{re: 16'sh8000, im: 16'sh7FFF};
            4: value = '{re: 16'sh0000, im: 16'sh8000};
            5: value = '{re: 16'sh0000, im: 16'sh0000};
            default: begin
              value.re = shortint'($urandom());
              value.im = shortint'($urandom());
            end
          endcase
        end
        default:
          value = step_value;
      endcase
      return value;
    endfunction

    task automatic plan_drive(int gap, drive_kind_t kind);
      drive_event_t item;
      item.gap = gap;
      item.value = drive_value(kind);
      drive_plan.push_back(item);
    endtask

    task automatic plan_value(int gap, complex_t value);
      drive_event_t item;
      item.gap = gap;
      item.value = value;
      drive_plan.push_back(item);
    endtask

    task automatic stream(int count, int gap, drive_kind_t kind);
      for (int i = 0; i < count; i++)
        plan_drive(gap, kind);
    endtask

    task automatic wait_accepted(int count);
      int start;
      int guard;
      start = model.accepted_count;
      guard = 0;
      while (model.accepted_count < start + count) begin
        @(negedge clk_core);
        guard++;
        if (guard > 20000) begin
          fail("timeout waiting for accepted samples");
          return;
        end
      end
    endtask

    task automatic stop_traffic();
      drive_plan.delete();
      next_drive_edge = -1;
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    typedef enum int {
      FIRST_NONE,
      FIRST_ID_READ,
      FIRST_DROPS_WRITE,
      FIRST_CTRL_READ,
      FIRST_DROPS_READ
    } first_access_t;

    int      fabric_first_id = -1;
    int      core_first_id = -1;
    realtime core_reset_time = 0.0;

    task automatic submit_first(first_access_t kind, output int id);
      id = -1;
      case (kind)
        FIRST_ID_READ:     host_submit(1'b0, ADDRESS_ID, 32'd0, 3'd2, 2'b10, 1'b1, 0, id);
        FIRST_DROPS_WRITE: host_submit(1'b1, ADDRESS_DROPS, $urandom(), 3'd2, 2'b10, 1'b1, 0, id);
        FIRST_CTRL_READ:   host_submit(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, 2'b10, 1'b1, 0, id);
        FIRST_DROPS_READ:  host_submit(1'b0, ADDRESS_DROPS, 32'd0, 3'd2, 2'b10, 1'b1, 0, id);
        default: ;
      endcase
    endtask

    function automatic bit master_idle();
      return !address_busy && !data_busy && host_queue.size() == 0;
    endfunction

    // Effects seen at the assertion of each reset
    task automatic core_reset_applied();
      model.core_reset();
      flush_core_expectations();
      core_gate = GATE_RESET;
    endtask

    task automatic fabric_reset_applied();
      transfer_t queued;
      model.fabric_reset();
      drive_hold = 1'b1;
      stop_traffic();
      while (host_queue.size() != 0) begin
        queued = host_queue.pop_front();
        lose_transfer(queued.id);
      end
      if (core_gate == GATE_OPEN || core_gate == GATE_UNKNOWN)
        core_gate = GATE_CLOSED;
    endtask

    // Fabric reset asserted at a falling edge of clk_fabric, exactly 100 ns long
    task automatic fabric_reset_aligned(first_access_t first);
      longint at_edge;
      @(posedge clk_fabric);
      #1;
      at_edge = fabric_edge;
      fabric_assert_edge = at_edge;
      fabric_release_edge = at_edge + 5;
      @(negedge clk_fabric);
      #0.01;
      fabric_reset_applied();
      submit_first(first, fabric_first_id);
      while (fabric_release_edge >= 0)
        @(negedge clk_fabric);
      #0.01;
    endtask

    // Fabric reset asserted at a quiet time, released at the first falling edge
    // of clk_fabric at least 100 ns later
    task automatic fabric_reset_async_assert();
      wait_quiet();
      ahb_hresetn = 1'b0;
      fabric_reset_time = $realtime;
      fabric_reset_applied();
    endtask

    function automatic realtime fabric_release_time();
      return next_fabric_fall(fabric_reset_time + RESET_MINIMUM);
    endfunction

    task automatic fabric_reset_async_release(first_access_t first);
      wait_until(fabric_release_time() - 0.75 * FABRIC_PERIOD);
      @(posedge clk_fabric);
      #0.01;
      fabric_release_edge = fabric_edge;
      submit_first(first, fabric_first_id);
      while (fabric_release_edge >= 0)
        @(negedge clk_fabric);
      #0.01;
    endtask

    task automatic core_reset_assert();
      wait_quiet();
      drive_core_reset(1'b0);
      core_reset_time = $realtime;
      core_reset_applied();
    endtask

    function automatic realtime core_release_time(realtime length);
      return next_quiet(core_reset_time + length);
    endfunction

    // The first access must be on the bus for the first rising edge of
    // clk_fabric after the release. A release in the second half of a fabric
    // cycle comes after the falling edge at which the master drives the
    // address, so the access is queued just before that edge.
    task automatic core_reset_release(realtime length, first_access_t first);
      realtime release_time;
      release_time = core_release_time(length);
      core_first_id = -1;
      if (first != FIRST_NONE && !first_half_at(release_time)) begin
        wait_until(release_time - clock_phase(release_time, fabric_start, FABRIC_PERIOD)
                   + FABRIC_PERIOD / 2.0 - 0.5);
        if (master_idle())
          submit_first(first, core_first_id);
      end
      wait_until(release_time);
      drive_core_reset(1'b1);
      if (first != FIRST_NONE && first_half_at(release_time) && master_idle())
        submit_first(first, core_first_id);
    endtask

    // After the core leaves reset: ERROR until the fabric sees it running.
    // Whether the first stage of the core's request synchroniser is reset is
    // not observable. From seeing the core in reset until seeing it running,
    // which is after the core's first edge out of reset, the fabric raises no
    // crossing request (block specification, sections 5.3 and 6).
    task automatic core_reset_recover();
      if (core_first_id >= 0) begin
        host_wait(core_first_id);
        if (result_lost[core_first_id] || !result_error[core_first_id])
          fail("access in the first cycle after rst_core_n rose was not refused");
        else if (result_data[core_first_id] != 32'd0)
          fail("refused access after rst_core_n returned data");
        core_first_id = -1;
      end
      model.core_reset_read = 1'b1;
      wait_status(32'h3, 32'h1, "CORE_RESET = 0 and FROZEN = 1 after the core reset");
      core_gate = GATE_CLOSED;
      host_check(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, "status after core reset");
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl after core reset");
      host_check(1'b0, ADDRESS_DROPS, 32'd0, 3'd2, "drops after core reset");
    endtask

    task automatic core_reset_pulse(realtime length, first_access_t first);
      core_reset_assert();
      fork
        begin
          #60.0;
          drive_hold = 1'b1;
        end
      join_none
      core_reset_release(length, first);
      core_reset_recover();
    endtask

    // The first access after a fabric reset is served normally
    task automatic fabric_first_check(first_access_t first);
      bit [31:0] expect_data;
      if (fabric_first_id < 0)
        return;
      host_wait(fabric_first_id);
      case (first)
        FIRST_ID_READ:   expect_data = ID_VALUE;
        FIRST_CTRL_READ: expect_data = 32'h3;
        default:         expect_data = 32'd0;
      endcase
      if (result_lost[fabric_first_id] || result_error[fabric_first_id])
        fail($sformatf("access %0d in the first cycle after ahb_hresetn rose was %s", first,
                       result_lost[fabric_first_id] ? "lost" : "refused"));
      else if (first == FIRST_DROPS_WRITE)
        model.clear_drops(core_edge);
      else if (result_data[fabric_first_id] != expect_data)
        fail($sformatf("access in the first cycle after ahb_hresetn rose read 0x%08h, expected 0x%08h",
                       result_data[fabric_first_id], expect_data));
      fabric_first_id = -1;
    endtask

    // After a fabric reset alone: the core finishes its passes and freezes
    task automatic fabric_reset_recover(first_access_t first);
      fabric_first_check(first);
      model.frozen_read = 1'b0;
      wait_status(32'h3, 32'h1, "FROZEN = 1 after the fabric reset");
      if (expected.num() != 0)
        fail("FROZEN read 1 after the fabric reset with outputs still to come");
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl after fabric reset");
      check_drops();
    endtask

    // Both resets. Order 0 asserts them together, order 1 the fabric reset
    // first, order 2 the core reset first. The access after the core reset is
    // checked only when the core leaves reset three fabric cycles after the
    // fabric does, so that the fabric has seen it in reset.
    task automatic both_resets(int order);
      realtime skew;
      realtime core_release;
      realtime length;
      first_access_t core_first;

      length = RESET_MINIMUM;
      case (order)
        0: begin
          core_reset_assert();
          ahb_hresetn = 1'b0;
          fabric_reset_time = $realtime;
          fabric_reset_applied();
        end
        1: begin
          fabric_reset_async_assert();
          #(1.0 * random_range(80, 110));
          core_reset_assert();
        end
        default: begin
          core_reset_assert();
          #(0.1 * random_range(0, 150));
          fabric_reset_async_assert();
        end
      endcase

      core_release = core_release_time(length);
      core_first = core_release >= fabric_release_time() + 3.0 * FABRIC_PERIOD ? FIRST_DROPS_READ : FIRST_NONE;
      fork
        fabric_reset_async_release(FIRST_ID_READ);
        core_reset_release(length, core_first);
      join
      fabric_first_check(FIRST_ID_READ);
      wait (rst_core_n == 1'b1);
      core_reset_recover();
    endtask

    // ==========================================================================
    // Start-up and end
    // ==========================================================================

    task automatic power_up();
      #1.0;
      drive_core_reset(1'b0);
      ahb_hresetn = 1'b0;
      fabric_reset_time = $realtime;
      core_reset_time = $realtime;
      model.core_reset();
      model.fabric_reset();
      flush_core_expectations();
      checking = 1'b1;
      core_gate = GATE_RESET;

      // Release the fabric first, then the core at a quiet time
      #(RESET_MINIMUM + 20.0 * $urandom_range(3, 0));
      @(posedge clk_fabric);
      #0.01;
      fabric_release_edge = fabric_edge;
      while (fabric_release_edge >= 0)
        @(negedge clk_fabric);
      #(1.0 * $urandom_range(40, 1));
      core_reset_release(0.0, FIRST_NONE);
      model.core_reset_read = 1'b1;
      wait_status(32'h3, 32'h1, "CORE_RESET = 0 and FROZEN = 1 after power-up");
      core_gate = GATE_CLOSED;

      host_check(1'b0, ADDRESS_ID, 32'd0, 3'd2, "id");
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl after power-up");
      host_check(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, "status after power-up");
      host_check(1'b0, ADDRESS_DROPS, 32'd0, 3'd2, "drops after power-up");
      for (int g = 0; g < 8; g++)
        host_check(1'b0, 16'(ADDRESS_CAVITY + 4 * g), 32'd0, 3'd2, "cavity after power-up");
    endtask


    // ==========================================================================
    // Workload
    // ==========================================================================

    task automatic test_workload();
      int delay_list [8] = '{3, 1, 255, 17, 100, 2, 32, 1};
      int trip_list [8]  = '{1, 32, 5, 17, 2, 31, 8, 1};

      power_up();
      load_table(1'b0);
      load_coefficients(COEFFICIENTS_MODERATE, 1'b1);
      for (int g = 0; g < 8; g++)
        set_cavity(g, delay_list[g], trip_list[g]);
      read_back(16);
      release_update(32'd0);

      measuring = 1'b1;
      stream(300, 16, DRIVE_MODERATE);
      wait_outputs_done();
      measuring = 1'b0;
      check_drops();

      if (latency_count != 300 || interval_maximum == 0) begin
        fail($sformatf("workload measured %0d cavity 7 outputs", latency_count));
      end
      else begin
        $display("FIGURE sample_cycles %0d", interval_maximum);
        $display("FIGURE latency_cycles %0d", latency_maximum);
        if (interval_maximum != 16 || interval_minimum != 16)
          fail($sformatf("sample interval %0d to %0d cycles, expected 16", interval_minimum, interval_maximum));
        if (latency_maximum != 44 || latency_minimum != 44)
          fail($sformatf("cavity 7 latency %0d to %0d cycles, expected 44", latency_minimum, latency_maximum));
      end
    endtask

    // ==========================================================================
    // Update handshake
    // ==========================================================================

    task automatic test_update();
      int first_outputs;

      power_up();
      load_table(1'b0);
      load_coefficients(COEFFICIENTS_MODERATE, 1'b0);

      // Power-up release with CTRL = 0 and no delay writes starts from rest
      note("power-up release with CTRL = 0");
      release_update(32'd0);
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl after power-up release");

      // Step response against the model
      note("step response from rest");
      measuring = 1'b1;
      stream(40, 16, DRIVE_STEP);
      wait_outputs_done();
      measuring = 1'b0;
      if (latency_count != 40 || latency_maximum != 44 || latency_minimum != 44)
        fail($sformatf("step response: %0d cavity 7 outputs, latency %0d to %0d",
                       latency_count, latency_minimum, latency_maximum));

      // Request with keep while samples arrive on the grid
      note("request with keep in mid-traffic");
      stream(60, 16, DRIVE_MODERATE);
      wait_accepted(12);
      request_update(1'b0);
      stop_traffic();
      check_drops();
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl while frozen for keep");

      // Drives while frozen are dropped and counted
      stream(12, 1, DRIVE_FULL);
      stream(6, 16, DRIVE_FULL);
      wait_outputs_done();
      check_drops();

      // New coefficients and delays under keep
      for (int w = 0; w < 4; w++) begin
        host_check(1'b1, coefficient_address(0, 16 + w, 1'b1), moderate_coefficient(2 * w), 3'd2, "coefficient");
        host_check(1'b1, coefficient_address(1, 32 + w, 1'b0), moderate_coefficient(2 * w + 1), 3'd2, "coefficient");
      end
      set_cavity(1, 4, 3);
      set_cavity(6, 2, 7);
      release_update(32'd0);
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl after keep release");
      stream(30, 16, DRIVE_MODERATE);
      wait_outputs_done();

      // A request with clear, released with clear bit 0, still clears
      note("request with clear, release with CTRL = 0");
      request_update(1'b1);
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl while frozen for clear");
      release_update(32'd0);
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl after clear release");
      stream(20, 16, DRIVE_MODERATE);
      wait_outputs_done();

      // A request with keep, released with clear bit 1, still keeps
      note("request with keep, release with CTRL = 2");
      request_update(1'b0);
      release_update(32'h2);
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl after keep release");
      stream(20, 16, DRIVE_MODERATE);
      wait_outputs_done();

      // A request with clear in mid-traffic and its release
      note("request with clear in mid-traffic");
      stream(40, 16, DRIVE_MODERATE);
      wait_accepted(5);
      request_update(1'b1);
      stop_traffic();
      set_cavity(0, 1, 1);
      set_cavity(5, 9, 2);
      release_update(32'd0);
      stream(24, 16, DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();
      host_check(1'b1, ADDRESS_DROPS, $urandom(), 3'd2, "drops clear");
      check_drops();
    endtask

    // ==========================================================================
    // Host access errors
    // ==========================================================================

    // IDLE, BUSY and unselected transfers get a zero-wait OKAY and do nothing
    task automatic not_taken(bit write, bit [15:0] address, bit [31:0] data, bit [1:0] trans,
                             bit select, string label);
      int id;
      host_submit(write, address, data, 3'd2, trans, select, 0, id);
      host_wait(id);
      if (result_lost[id] || result_error[id] || result_waits[id] != 0)
        fail($sformatf("%s transfer to 0x%04h: error %0d, %0d wait states", label, address,
                       result_error[id], result_waits[id]));
    endtask

    // A release and a transfer in the next cycle
    task automatic release_pair(bit write, bit [15:0] address, bit [31:0] data, string label);
      core_gate = GATE_UNKNOWN;
      host_pair(1'b1, ADDRESS_CTRL, 32'h0, write, address, data, label);
      model.core_release();
      wait_frozen(1'b0);
      core_gate = GATE_OPEN;
      drive_hold = 1'b0;
    endtask

    task automatic test_errors();
      bit [15:0] unmapped [12] = '{16'h0010, 16'h0014, 16'h00FC, 16'h0120, 16'h0200, 16'h0400,
                                   16'h07FC, 16'h1400, 16'h2000, 16'h8000, 16'hFFFC, 16'h8800};
      bit [15:0] targets [6];
      int        id;

      power_up();
      load_table(1'b0);
      load_coefficients(COEFFICIENTS_MODERATE, 1'b1);
      set_cavity(2, 5, 3);
      targets = '{ADDRESS_CTRL, ADDRESS_DROPS, 16'h0108, 16'h0A00, coefficient_address(1, 9, 1'b1), ADDRESS_ID};

      // Narrow, wide and unaligned transfers
      note("narrow and unaligned transfers");
      foreach (targets[t]) begin
        for (int size = 0; size < 8; size++) begin
          if (size == 2)
            continue;
          expect_error(1'b1, targets[t], 32'hFFFF_FFFF, 3'(size), "sized");
          expect_error(1'b0, targets[t], 32'd0, 3'(size), "sized");
        end
        for (int offset = 1; offset < 4; offset++) begin
          expect_error(1'b1, targets[t] + 16'(offset), 32'h0000_0001, 3'd2, "unaligned");
          expect_error(1'b0, targets[t] + 16'(offset), 32'd0, 3'd2, "unaligned");
        end
      end

      // Unmapped addresses, and ID and STATUS writes
      note("unmapped addresses and read-only registers");
      foreach (unmapped[i]) begin
        expect_error(1'b1, unmapped[i], 32'h0000_0001, 3'd2, "unmapped");
        expect_error(1'b0, unmapped[i], 32'd0, 3'd2, "unmapped");
      end
      expect_error(1'b1, ADDRESS_ID, 32'h0, 3'd2, "id write");
      expect_error(1'b1, ADDRESS_STATUS, 32'h0, 3'd2, "status write");
      expect_error(1'b1, ADDRESS_STATUS, 32'h7, 3'd2, "status write");

      // Delay and round trip out of range
      note("delay and round trip out of range");
      expect_error(1'b1, 16'h0100, cavity_word(0, 5), 3'd2, "d = 0");
      expect_error(1'b1, 16'h0104, cavity_word(7, 0), 3'd2, "r = 0");
      expect_error(1'b1, 16'h0108, cavity_word(7, 33), 3'd2, "r = 33");
      expect_error(1'b1, 16'h011C, cavity_word(255, 63), 3'd2, "r = 63");
      expect_error(1'b1, 16'h0110, cavity_word(0, 0), 3'd2, "d = 0, r = 0");

      // A second request while frozen
      note("CTRL order");
      expect_error(1'b1, ADDRESS_CTRL, 32'h1, 3'd2, "request while frozen");
      expect_error(1'b1, ADDRESS_CTRL, 32'h3, 3'd2, "request while frozen");

      // IDLE, BUSY and unselected transfers
      note("transfers that are not taken");
      not_taken(1'b1, ADDRESS_CTRL, 32'h0, 2'b00, 1'b1, "IDLE");
      not_taken(1'b1, ADDRESS_CTRL, 32'h0, 2'b01, 1'b1, "BUSY");
      not_taken(1'b1, ADDRESS_CTRL, 32'h0, 2'b10, 1'b0, "unselected");
      not_taken(1'b1, ADDRESS_TABLE, 32'h1234_5678, 2'b00, 1'b1, "IDLE");
      not_taken(1'b1, ADDRESS_DROPS, 32'h0, 2'b01, 1'b1, "BUSY");
      not_taken(1'b0, 16'h0400, 32'h0, 2'b00, 1'b1, "IDLE");
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl after transfers not taken");
      host_check(1'b0, ADDRESS_TABLE, 32'd0, 3'd2, "table after transfers not taken");

      // Transfers held by another slave's wait states are taken once
      host_submit(1'b1, 16'h0400, 32'h1, 3'd2, 2'b10, 1'b1, 3, id);
      host_wait(id);
      host_compare(id, 1'b1, 16'h0400, 32'h1, 3'd2, 1'b1, 32'd0, "held unmapped");
      host_submit(1'b0, ADDRESS_ID, 32'h0, 3'd2, 2'b10, 1'b1, 2, id);
      host_wait(id);
      host_compare(id, 1'b0, ADDRESS_ID, 32'h0, 3'd2, 1'b0, ID_VALUE, "held id");

      // A table write just before the release finishes normally
      note("table write, then release in the next cycle");
      core_gate = GATE_UNKNOWN;
      host_pair(1'b1, 16'h0C04, 32'hCAFE_F00D, 1'b1, ADDRESS_CTRL, 32'h0, "table then release");
      model.core_release();
      wait_frozen(1'b0);
      core_gate = GATE_OPEN;

      // A request, and core-domain accesses, in the cycle after a release
      note("transfers in the cycle after a release");
      request_update(1'b0);
      release_pair(1'b1, ADDRESS_CTRL, 32'h1, "release then request");
      request_update(1'b1);
      release_pair(1'b1, ADDRESS_TABLE + 16'h10, 32'h1111_1111, "release then table write");
      request_update(1'b0);
      release_pair(1'b0, coefficient_address(0, 5, 1'b1), 32'h0, "release then coefficient read");
      request_update(1'b0);
      release_pair(1'b1, 16'h0118, cavity_word(4, 4), "release then cavity write");

      // Core-domain access while running
      note("core-domain access while running");
      expect_error(1'b1, 16'h0C04, 32'h0, 3'd2, "table write while running");
      expect_error(1'b0, 16'h0C04, 32'h0, 3'd2, "table read while running");
      expect_error(1'b1, coefficient_address(0, 1, 1'b0), 32'h0, 3'd2, "coefficient write while running");
      expect_error(1'b0, coefficient_address(1, 63, 1'b1), 32'h0, 3'd2, "coefficient read while running");
      expect_error(1'b1, 16'h0108, cavity_word(9, 9), 3'd2, "cavity write while running");
      expect_error(1'b0, 16'h011C, 32'h0, 3'd2, "cavity read while running");
      expect_error(1'b1, ADDRESS_CTRL, 32'h0, 3'd2, "release while running");
      expect_error(1'b1, ADDRESS_CTRL, 32'h2, 3'd2, "release while running");
      host_check(1'b0, ADDRESS_DROPS, 32'd0, 3'd2, "drops while running");

      // Withdrawal of a request in the next cycle
      note("withdrawal of a request");
      core_gate = GATE_UNKNOWN;
      host_pair(1'b1, ADDRESS_CTRL, 32'h1, 1'b1, ADDRESS_CTRL, 32'h0, "request then withdraw");
      wait_frozen(1'b1);
      core_gate = GATE_CLOSED;
      release_update(32'd0);

      // Requested but not yet frozen, while the passes in flight finish
      note("transfers while the passes in flight finish");
      stream(12, 16, DRIVE_MODERATE);
      wait_accepted(4);
      core_gate = GATE_UNKNOWN;
      host_pair(1'b1, ADDRESS_CTRL, 32'h3, 1'b1, ADDRESS_CTRL, 32'h2, "request then withdraw in flight");
      host_pair(1'b1, 16'h0C04, 32'h0, 1'b1, 16'h0104, cavity_word(3, 3), "table and cavity write in flight");
      host_pair(1'b0, coefficient_address(0, 3, 1'b0), 32'h0, 1'b1, ADDRESS_CTRL, 32'h0, "coefficient read and withdraw in flight");
      stop_traffic();
      core_gate = GATE_CLOSED;
      wait_frozen(1'b1);
      if (expected.num() != 0)
        fail("FROZEN read 1 with outputs still to come");

      // Nothing changed
      note("read back after refused transfers");
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl");
      host_check(1'b0, 16'h0C04, 32'd0, 3'd2, "table");
      host_check(1'b0, ADDRESS_TABLE + 16'h10, 32'd0, 3'd2, "table");
      host_check(1'b0, 16'h0A00, 32'd0, 3'd2, "table");
      host_check(1'b0, coefficient_address(0, 1, 1'b0), 32'd0, 3'd2, "coefficient");
      host_check(1'b0, coefficient_address(1, 9, 1'b1), 32'd0, 3'd2, "coefficient");
      read_back(8);
      release_update(32'd0);
      stream(12, 16, DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();
    endtask

    // ==========================================================================
    // Drops and overrun
    // ==========================================================================

    // Drives on the 16-cycle grid with one left out. Every drive is accepted,
    // so DROPS, OVERRUN and the accepted and output counts are checked
    // directly as well as against the model.
    task automatic skipped_sample(int leading, int trailing);
      int unsigned accepted_before;
      int          seen_before;
      int          samples;
      bit          error;
      bit [31:0]   drops_before;
      bit [31:0]   data;

      host_access(1'b0, ADDRESS_DROPS, 32'd0, error, drops_before);
      if (error)
        fail("DROPS read refused before the skipped sample");
      accepted_before = model.accepted_count;
      seen_before = outputs_seen;
      samples = leading + 1 + trailing;

      stream(leading, 16, DRIVE_MODERATE);
      plan_drive(32, DRIVE_MODERATE);
      stream(trailing, 16, DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();

      if (model.accepted_count - accepted_before != samples)
        fail($sformatf("skipped sample: model accepted %0d of %0d drives",
                       model.accepted_count - accepted_before, samples));
      if (outputs_seen - seen_before != 8 * samples)
        fail($sformatf("skipped sample: %0d outputs seen, expected %0d",
                       outputs_seen - seen_before, 8 * samples));
      host_access(1'b0, ADDRESS_DROPS, 32'd0, error, data);
      if (error || data != drops_before)
        fail($sformatf("skipped sample: DROPS read 0x%08h, expected 0x%08h", data, drops_before));
      host_access(1'b0, ADDRESS_STATUS, 32'd0, error, data);
      if (error || data[2])
        fail($sformatf("skipped sample: STATUS read 0x%08h, expected OVERRUN = 0", data));
    endtask

    task automatic test_drops();
      int pattern [] = '{16, 16, 15, 1, 17, 15, 16, 20, 43, 42, 1, 44, 60, 16, 16, 21, 16, 16, 16, 16,
                         16, 32, 16, 16, 16, 1, 1, 1, 13, 16, 48, 16, 31, 17, 16, 16};
      power_up();
      load_table(1'b0);
      load_coefficients(COEFFICIENTS_MODERATE, 1'b0);
      set_cavity(7, 3, 2);
      set_cavity(0, 1, 1);
      release_update(32'd0);

      // Spacing rule, with late and missing drives
      note("directed spacings");
      foreach (pattern[i])
        plan_drive(pattern[i], DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();

      // Clear the count and the overrun flag
      host_check(1'b1, ADDRESS_DROPS, 32'h0000_FFFF, 3'd2, "drops clear");
      check_drops();

      // Grid stream without drops
      stream(20, 16, DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();

      // A skipped drive costs only that sample
      note("skipped drive from an idle pipeline, drives at 0, 32, 48 and 64");
      skipped_sample(1, 2);
      note("skipped drive within a grid stream");
      skipped_sample(4, 5);

      // Random spacings
      note("random spacings");
      for (int i = 0; i < 120; i++) begin
        case ($urandom_range(5, 0))
          0: plan_drive(random_range(1, 15), DRIVE_MODERATE);
          1: plan_drive(random_range(17, 42), DRIVE_MODERATE);
          2: plan_drive(random_range(43, 60), DRIVE_MODERATE);
          default: plan_drive(16, DRIVE_MODERATE);
        endcase
      end
      wait_outputs_done();
      check_drops();
      host_check(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, "drops clear");
      check_drops();

      // Off-grid drive after the request, while a pass is in flight
      note("drives between the request and the freeze");
      stream(3, 16, DRIVE_MODERATE);
      wait_accepted(3);
      core_gate = GATE_UNKNOWN;
      host_check(1'b1, ADDRESS_CTRL, 32'h1, 3'd2, "request");
      repeat (8) @(negedge clk_core);
      core_gate = GATE_CLOSED;
      plan_drive(1, DRIVE_MODERATE);
      plan_drive(5, DRIVE_MODERATE);
      wait_frozen(1'b1);
      stream(10, 3, DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();
      host_check(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, "drops clear");
      check_drops();

      // Held drive_valid while frozen
      stream(25, 1, DRIVE_FULL);
      wait_outputs_done();
      check_drops();
      release_update(32'd0);
      stream(10, 16, DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();
    endtask

    // ==========================================================================
    // Extremes
    // ==========================================================================

    task automatic test_extremes();
      int delay_list [8] = '{1, 255, 1, 255, 2, 254, 128, 1};
      int trip_list [8]  = '{1, 32, 32, 1, 31, 2, 16, 1};
      bit missing;

      power_up();
      load_table(1'b1);
      load_coefficients(COEFFICIENTS_EXTREME, 1'b0);
      // Near-unity decay on two cavities drives the state into saturation
      host_check(1'b1, coefficient_address(0, 1, 1'b1), 32'h7FFF_0000, 3'd2, "unity decay");
      host_check(1'b1, coefficient_address(1, 17, 1'b1), 32'h7FF0_0100, 3'd2, "near-unity decay");
      for (int g = 0; g < 8; g++)
        set_cavity(g, delay_list[g], trip_list[g]);
      release_update(32'd0);

      stream(270, 16, DRIVE_EXTREME);
      wait_outputs_done();
      check_drops();

      // Every quantiser saturates both ways
      missing = 1'b0;
      for (int s = 0; s < SITE_COUNT; s++) begin
        note($sformatf("quantiser %0d saturated %0d high, %0d low", s,
                       model.saturations[s][0], model.saturations[s][1]));
        if (model.saturations[s][0] == 0 || model.saturations[s][1] == 0)
          missing = 1'b1;
      end
      if (missing)
        fail("testbench: a quantiser did not saturate in both directions");

      // Full-scale table indices
      request_update(1'b1);
      for (int i = 0; i < 4; i++) begin
        host_check(1'b1, 16'(ADDRESS_TABLE + 4 * 511), $urandom(), 3'd2, "table 511");
        host_check(1'b1, 16'(ADDRESS_TABLE + 4 * 255), $urandom(), 3'd2, "table 255");
        host_check(1'b1, 16'(ADDRESS_TABLE + 4 * 256), $urandom(), 3'd2, "table 256");
        release_update(32'd0);
        stream(6, 16, DRIVE_EXTREME);
        wait_outputs_done();
        request_update(1'($urandom()));
      end
      check_drops();
    endtask

    // ==========================================================================
    // Clears at the release
    // ==========================================================================

    task automatic test_clears();
      power_up();
      load_table(1'b0);
      load_coefficients(COEFFICIENTS_MODERATE, 1'b0);
      for (int g = 0; g < 8; g++)
        set_cavity(g, random_range(1, 12), random_range(1, 12));
      release_update(32'd0);
      stream(40, 16, DRIVE_MODERATE);
      wait_outputs_done();

      // Every delay and round trip near the first steps after a clear
      note("first steps after a clear");
      for (int round = 0; round < 6; round++) begin
        request_update(1'b1);
        for (int g = 0; g < 8; g++) begin
          if (round == 5)
            set_cavity(g, g < 4 ? 1 : 255, g % 2 == 0 ? 1 : 32);
          else
            set_cavity(g, 1 + (g + 8 * round) % 14, 1 + (3 * g + 5 * round) % 14);
        end
        release_update(32'd0);
        stream(round == 5 ? 20 : 16, 16, DRIVE_MODERATE);
        wait_outputs_done();
      end

      // A clear is not lost to a keep update before the next sample
      note("clear followed by a keep update");
      request_update(1'b1);
      set_cavity(3, 1, 1);
      release_update(32'd0);
      request_update(1'b0);
      set_cavity(4, 2, 1);
      release_update(32'd0);
      stream(12, 16, DRIVE_MODERATE);
      wait_outputs_done();

      // A fabric reset during a frozen keep update makes the release clear
      note("fabric reset during a keep update");
      stream(20, 16, DRIVE_MODERATE);
      wait_outputs_done();
      request_update(1'b0);
      host_check(1'b1, coefficient_address(1, 49, 1'b1), moderate_coefficient(2), 3'd2, "coefficient");
      set_cavity(2, 1, 2);
      fabric_reset_aligned(FIRST_ID_READ);
      fabric_reset_recover(FIRST_ID_READ);
      read_back(4);
      release_update(32'd0);
      stream(12, 16, DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();
    endtask

    // ==========================================================================
    // Reset helpers for random start states
    // ==========================================================================

    typedef enum int {
      STATE_RUNNING,
      STATE_IRREGULAR,
      STATE_FROZEN,
      STATE_REQUESTED,
      STATE_CROSSING,
      STATE_IDLE,
      STATE_COUNT
    } start_state_t;

    int crossing_id = -1;

    // Bring the block to a start state and return with the reset due
    task automatic enter_state(start_state_t state);
      crossing_id = -1;
      case (state)
        STATE_RUNNING: begin
          stream(30, 16, DRIVE_MODERATE);
          wait_accepted(random_range(3, 8));
          repeat (random_range(0, 15)) @(negedge clk_core);
        end
        STATE_IRREGULAR: begin
          for (int i = 0; i < 30; i++)
            plan_drive(random_range(1, 30), DRIVE_MODERATE);
          wait_accepted(random_range(2, 4));
          repeat (random_range(0, 15)) @(negedge clk_core);
        end
        STATE_FROZEN: begin
          request_update(1'($urandom()));
          set_cavity(random_range(0, 7), random_range(1, 255), random_range(1, 32));
        end
        STATE_REQUESTED: begin
          stream(10, 16, DRIVE_MODERATE);
          wait_accepted(2);
          stop_traffic();
          core_gate = GATE_UNKNOWN;
          host_check(1'b1, ADDRESS_CTRL, {30'd0, 1'($urandom()), 1'b1}, 3'd2, "request");
          repeat (random_range(0, 6)) @(negedge clk_fabric);
        end
        STATE_CROSSING: begin
          host_submit(1'b0, ADDRESS_DROPS, 32'd0, 3'd2, 2'b10, 1'b1, 0, crossing_id);
          repeat (random_range(1, 5)) @(negedge clk_fabric);
        end
        default: begin
          repeat (random_range(1, 30)) @(negedge clk_core);
        end
      endcase
    endtask

    // The crossing of STATE_CROSSING may end either way under a core reset
    task automatic settle_crossing();
      if (crossing_id >= 0)
        host_wait(crossing_id);
      crossing_id = -1;
    endtask

    // From any frozen state: release, run a few samples, check
    task automatic resume_and_check(int samples);
      read_back(2);
      release_update(32'd0);
      stream(samples, 16, DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();
    endtask

    task automatic reset_start();
      power_up();
      load_table(1'b0);
      load_coefficients(COEFFICIENTS_MODERATE, 1'b0);
      for (int g = 0; g < 8; g++)
        set_cavity(g, random_range(1, 6), random_range(1, 6));
      release_update(32'd0);
    endtask

    // ==========================================================================
    // Fabric reset
    // ==========================================================================

    task automatic test_reset_fabric();
      start_state_t state;
      reset_start();

      // Mid-traffic, first access a DROPS write
      note("fabric reset in mid-traffic");
      stream(60, 16, DRIVE_MODERATE);
      wait_accepted(20);
      stream(4, 7, DRIVE_MODERATE);
      repeat (50) @(negedge clk_core);
      fabric_reset_aligned(FIRST_DROPS_WRITE);
      fabric_reset_recover(FIRST_DROPS_WRITE);
      resume_and_check(10);

      // A fabric reset racing a release write
      note("fabric reset racing a release");
      for (int i = 0; i < 3; i++) begin
        request_update(1'b0);
        drive_hold = 1'b1;
        host_check(1'b1, ADDRESS_CTRL, 32'h0, 3'd2, "release racing a reset");
        repeat (i) @(negedge clk_fabric);
        fabric_reset_aligned(FIRST_CTRL_READ);
        fabric_reset_recover(FIRST_CTRL_READ);
        resume_and_check(6);
      end

      // Asserted at any time, with a crossing in flight
      note("fabric reset during a crossing");
      for (int i = 0; i < 3; i++) begin
        host_submit(1'b0, ADDRESS_DROPS, 32'd0, 3'd2, 2'b10, 1'b1, 0, crossing_id);
        repeat (i + 1) @(negedge clk_fabric);
        #(1.0 * random_range(0, 9));
        fabric_reset_async_assert();
        fabric_reset_async_release(i == 0 ? FIRST_DROPS_WRITE : FIRST_ID_READ);
        crossing_id = -1;
        fabric_reset_recover(i == 0 ? FIRST_DROPS_WRITE : FIRST_ID_READ);
        resume_and_check(6);
      end

      // Random start states
      note("fabric reset from random start states");
      for (int i = 0; i < 6; i++) begin
        state = start_state_t'($urandom_range(STATE_COUNT - 1, 0));
        note($sformatf("start state %0d", state));
        enter_state(state);
        if ($urandom_range(1, 0) == 0) begin
          fabric_reset_aligned(FIRST_ID_READ);
          crossing_id = -1;
          fabric_reset_recover(FIRST_ID_READ);
        end
        else begin
          fabric_reset_async_assert();
          fabric_reset_async_release(FIRST_DROPS_WRITE);
          crossing_id = -1;
          fabric_reset_recover(FIRST_DROPS_WRITE);
        end
        resume_and_check(6);
      end
    endtask

    // ==========================================================================
    // Core reset
    // ==========================================================================

    task automatic test_reset_core();
      start_state_t state;
      bit           error;
      bit [31:0]    data;
      reset_start();

      // Mid-traffic: the block stays frozen until released
      note("core reset in mid-traffic");
      stream(80, 16, DRIVE_MODERATE);
      wait_accepted(10);
      repeat (random_range(0, 15)) @(negedge clk_core);
      core_reset_pulse(RESET_MINIMUM, FIRST_DROPS_READ);
      stop_traffic();
      for (int g = 0; g < 8; g++)
        host_check(1'b0, 16'(ADDRESS_CAVITY + 4 * g), 32'd0, 3'd2, "cavity after core reset");
      drive_hold = 1'b0;
      stream(20, 16, DRIVE_MODERATE);
      stream(10, 3, DRIVE_MODERATE);
      wait_outputs_done();
      host_check(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, "still frozen");
      check_drops();

      // Release without delay writes: d = 1, r = 1 from rest
      note("release after a core reset");
      release_update(32'd0);
      stream(20, 16, DRIVE_MODERATE);
      wait_outputs_done();
      check_drops();

      // A longer reset with accesses while the core is in reset
      note("accesses while the core is in reset");
      stream(30, 16, DRIVE_MODERATE);
      wait_accepted(4);
      core_reset_assert();
      drive_hold = 1'b1;
      stop_traffic();
      data = '0;
      for (int i = 0; i < 40; i++) begin
        host_access(1'b0, ADDRESS_STATUS, 32'd0, error, data);
        if (data[1])
          break;
      end
      if (!data[1])
        fail("STATUS.CORE_RESET never read 1 during the core reset");
      model.core_reset_read = 1'b1;
      model.frozen_read = data[0];
      expect_error(1'b0, ADDRESS_DROPS, 32'd0, 3'd2, "drops in reset");
      expect_error(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, "drops write in reset");
      expect_error(1'b0, 16'h0100, 32'd0, 3'd2, "cavity in reset");
      expect_error(1'b1, 16'h0800, 32'd0, 3'd2, "table in reset");
      expect_error(1'b0, coefficient_address(1, 0, 1'b0), 32'd0, 3'd2, "coefficient in reset");
      host_check(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, "ctrl in reset");
      expect_error(1'b1, ADDRESS_CTRL, 32'h0, 3'd2, "release in reset");
      expect_error(1'b1, ADDRESS_CTRL, 32'h3, 3'd2, "request in reset");
      host_check(1'b0, ADDRESS_ID, 32'd0, 3'd2, "id in reset");
      core_reset_release(RESET_MINIMUM * 6.0, FIRST_DROPS_READ);
      core_reset_recover();
      resume_and_check(8);

      // During a frozen update
      note("core reset during a frozen update");
      request_update(1'b0);
      set_cavity(4, 200, 20);
      core_reset_pulse(RESET_MINIMUM, FIRST_DROPS_WRITE);
      resume_and_check(8);

      // Random start states
      note("core reset from random start states");
      for (int i = 0; i < 6; i++) begin
        state = start_state_t'($urandom_range(STATE_COUNT - 1, 0));
        note($sformatf("start state %0d", state));
        enter_state(state);
        core_reset_pulse(RESET_MINIMUM, i % 2 == 0 ? FIRST_DROPS_READ : FIRST_DROPS_WRITE);
        settle_crossing();
        stop_traffic();
        resume_and_check(6);
      end
    endtask

    // ==========================================================================
    // Both resets
    // ==========================================================================

    task automatic test_reset_both();
      start_state_t state;
      reset_start();

      note("both resets in mid-traffic");
      stream(60, 16, DRIVE_MODERATE);
      wait_accepted(12);
      both_resets(0);
      stop_traffic();
      resume_and_check(12);

      note("both resets from random start states");
      for (int i = 0; i < 9; i++) begin
        state = start_state_t'($urandom_range(STATE_COUNT - 1, 0));
        note($sformatf("start state %0d, order %0d", state, i % 3));
        enter_state(state);
        both_resets(i % 3);
        crossing_id = -1;
        stop_traffic();
        resume_and_check(6);
      end
    endtask

    // ==========================================================================
    // Resets swept over one crossing transfer
    // ==========================================================================

    task automatic test_reset_sweep();
      realtime   duration;
      realtime   offset;
      realtime   finish_time;
      int        id;
      int        steps;
      int        cavity;
      bit [31:0] old_word;
      bit [31:0] new_word;
      bit        error;
      bit [31:0] data;

      reset_start();
      request_update(1'b0);

      // Length of one core-domain write
      host_submit(1'b1, 16'h0104, cavity_word(9, 9), 3'd2, 2'b10, 1'b1, 0, id);
      host_wait(id);
      host_compare(id, 1'b1, 16'h0104, cavity_word(9, 9), 3'd2, 1'b0, 32'd0, "timed cavity write");
      duration = result_done_time[id] + FABRIC_PERIOD / 2.0 - result_taken_time[id];
      steps = int'(duration / core_period) + 3;
      note($sformatf("a cavity write takes %0.1f ns, swept in %0d steps", duration, steps));

      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < steps; step++) begin
          cavity = step % 8;
          old_word = {10'd0, model.round_trip[cavity], 8'd0, model.delay[cavity]};
          new_word = cavity_word(random_range(1, 255), random_range(1, 32));
          host_submit(1'b1, 16'(ADDRESS_CAVITY + 4 * cavity), new_word, 3'd2, 2'b10, 1'b1, 0, id);
          wait (address_taken == 1'b1);
          @(posedge clk_fabric);
          offset = core_period * (step - 1) + 0.1 * random_range(0, 80);
          if (offset > 0.0)
            #(offset);

          if (kind == 0) begin
            core_reset_assert();
            core_reset_release(RESET_MINIMUM, FIRST_DROPS_READ);
            host_wait(id);
            finish_time = result_done_time[id] + FABRIC_PERIOD / 2.0;
            if (result_done[id] && !result_error[id] && finish_time > core_reset_time + 4.0 * FABRIC_PERIOD)
              fail($sformatf("cavity write completed OKAY %0.1f ns after the core reset began",
                             finish_time - core_reset_time));
            if (result_done[id] && result_error[id] && finish_time < core_reset_time)
              fail("cavity write refused before the core reset began");
            core_reset_recover();
          end
          else if (kind == 1) begin
            fabric_reset_async_assert();
            fabric_reset_async_release(step % 2 == 0 ? FIRST_ID_READ : FIRST_DROPS_WRITE);
            if (result_done[id] && result_error[id])
              fail("cavity write refused before the fabric reset");
            fabric_reset_recover(step % 2 == 0 ? FIRST_ID_READ : FIRST_DROPS_WRITE);

            // The write was carried out or not
            host_access(1'b0, 16'(ADDRESS_CAVITY + 4 * cavity), 32'd0, error, data);
            if (error)
              fail("cavity read refused after the fabric reset");
            else if (data != old_word && data != new_word)
              fail($sformatf("cavity %0d reads 0x%08h after a cut write, expected 0x%08h or 0x%08h",
                             cavity, data, old_word, new_word));
            else if (data == new_word)
              model.host_apply(16'(ADDRESS_CAVITY + 4 * cavity), new_word, core_edge);
            if (result_done[id] && !result_error[id] && data != new_word)
              fail("cavity write completed OKAY but was not carried out");
          end
          else begin
            both_resets(step % 3);
          end

          for (int g = 0; g < 8; g++)
            host_check(1'b0, 16'(ADDRESS_CAVITY + 4 * g), 32'd0, 3'd2, "cavity after the reset");
        end
      end

      // Still working afterwards
      resume_and_check(10);
    endtask

    // ==========================================================================
    // Table index edges
    // ==========================================================================

    function automatic longint square_root(longint value);
      longint root;
      root = longint'($floor($sqrt(real'(value))));
      while (root * root > value)
        root--;
      while ((root + 1) * (root + 1) <= value)
        root++;
      return root;
    endfunction

    // A drive whose power is less than 'window' below, or 'window' at or
    // above, a multiple of 2^22 where the table index steps (1 to 511)
    function automatic complex_t edge_drive(longint window, bit below);
      complex_t value;
      longint   boundary;
      longint   first;
      longint   second;
      longint   power;
      forever begin
        boundary = longint'(random_range(1, 511)) <<< 22;
        first = square_root(boundary);
        first = longint'(random_range(0, first > 32767 ? 32767 : int'(first)));
        second = square_root(boundary - first * first);
        if (!below && second * second + first * first < boundary)
          second++;
        if (below && second * second + first * first == boundary)
          second--;
        if (second < 0 || second > 32767)
          continue;
        power = first * first + second * second;
        if (below ? (power < boundary && boundary - power <= window)
                  : (power >= boundary && power - boundary < window))
          break;
      end
      value.re = shortint'($urandom_range(1, 0) ? -first : first);
      value.im = shortint'($urandom_range(1, 0) ? -second : second);
      if ($urandom_range(1, 0))
        value = '{re: value.im, im: value.re};
      return value;
    endfunction

    // CAVITY writes with the unused bits set read back with them clear
    task automatic cavity_unused_bits();
      bit [31:0] word;
      for (int g = 0; g < 8; g++) begin
        word = cavity_word(g % 4 == 0 ? 1 : random_range(1, 40), random_range(1, 32));
        word = word | (g == 0 ? 32'hFFC0_FF00 : ($urandom() & 32'hFFC0_FF00));
        host_check(1'b1, 16'(ADDRESS_CAVITY + 4 * g), word, 3'd2, "cavity with unused bits");
        host_check(1'b0, 16'(ADDRESS_CAVITY + 4 * g), 32'd0, 3'd2, "cavity unused bits readback");
      end
    endtask

    task automatic test_index_edges();
      longint below_windows [4] = '{2048, 256, 16, 4};
      longint above_windows [4] = '{2048, 256, 16, 1};
      longint window;

      power_up();
      load_table(1'b0);
      for (int i = 1; i < 512; i++)
        if (model.table_word[i] == model.table_word[i - 1])
          fail($sformatf("testbench: table entries %0d and %0d are equal", i - 1, i));
      load_coefficients(COEFFICIENTS_MODERATE, 1'b0);

      note("CAVITY writes with unused bits set");
      cavity_unused_bits();
      release_update(32'd0);

      // Drives just below and just above each side of an index step, in
      // windows from 2^11 down to the closest sums of two squares
      note("drives at table index steps");
      for (int i = 0; i < 240; i++) begin
        window = (i % 2 == 0) ? below_windows[(i / 2) % 4] : above_windows[(i / 2) % 4];
        plan_value(16, edge_drive(window, i % 2 == 0));
      end
      wait_outputs_done();
      check_drops();

      // Unused bits again, on a keep update
      request_update(1'b0);
      cavity_unused_bits();
      release_update(32'd0);
      for (int i = 0; i < 24; i++)
        plan_value(16, edge_drive(64'd2048, i % 2 == 0));
      wait_outputs_done();
      check_drops();
    endtask

    // ==========================================================================
    // Drop count range and the end of a core reset
    // ==========================================================================

    // A DROPS read while drives are being dropped lies between the counts
    // before and after the transfer
    task automatic drops_while_counting();
      int unsigned count_before;
      bit          error;
      bit [31:0]   data;
      count_before = model.drops;
      host_access(1'b0, ADDRESS_DROPS, 32'd0, error, data);
      if (error)
        fail("DROPS read refused while counting");
      else if (data < count_before || data > model.drops)
        fail($sformatf("DROPS read 0x%08h while counting, expected %0d to %0d", data, count_before, model.drops));
    endtask

    task automatic drops_burst(int count, int reads);
      stream(count, 1, DRIVE_FULL);
      for (int i = 0; i < reads; i++) begin
        repeat (count / (reads + 1)) @(negedge clk_core);
        drops_while_counting();
      end
      wait_outputs_done();
      check_drops();
      note($sformatf("drop count %0d", model.drops));
    endtask

    // drive_valid held high across the end of a core reset. Drives are
    // counted from the first edge after the core reset ends, which is the
    // third edge after rst_core_n rises through the two-stage synchroniser
    // and the first when test_mode bypasses it.
    task automatic reset_under_drive(bit bypass);
      longint release_edge;

      wait_quiet();
      drive_test_mode(bypass);
      stream(400, 1, DRIVE_FULL);
      repeat (random_range(20, 40)) @(negedge clk_core);
      core_reset_assert();

      // Set ahead of the release, since the drive of the first counted edge
      // is offered at the falling edge before it
      counted_after = core_release_time(RESET_MINIMUM) + (bypass ? 0.0 : 2.0 * core_period);
      core_reset_release(RESET_MINIMUM, FIRST_NONE);
      release_edge = core_edge;
      wait_outputs_done();
      note($sformatf("rst_core_n rose after edge %0d, %0d drives counted", release_edge, model.drops));
      core_reset_recover();
      check_drops();
      wait_quiet();
      drive_test_mode(1'b0);
    endtask

    task automatic test_drop_count();
      power_up();
      load_table(1'b0);
      load_coefficients(COEFFICIENTS_MODERATE, 1'b0);

      // Frozen after power-up, so every drive is dropped
      note("drop count past 2^13 and up to saturation");
      drops_burst(8300, 2);
      drops_burst(24500, 4);
      drops_burst(32700, 4);
      drops_burst(100, 0);
      if (model.drops != 65535)
        fail($sformatf("testbench: drop count %0d after 65,600 drops", model.drops));
      drops_burst(50, 1);
      host_check(1'b1, ADDRESS_DROPS, 32'hFFFF_FFFF, 3'd2, "drops clear");
      check_drops();
      drops_burst(10, 0);

      note("drive_valid held across the end of a core reset");
      reset_under_drive(1'b0);
      reset_under_drive(1'b0);

      note("the same with test_mode = 1 and scan_en = 0");
      reset_under_drive(1'b1);
      reset_under_drive(1'b1);

      resume_and_check(12);
    endtask

  endclass

  procedures bench;

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    model = new();
    bench = new();
    hold_known[0] = 1'b0;
    hold_known[1] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));

    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    core_start = 0.5 + 0.001 * $urandom_range(core_period * 1000.0, 0);
    fabric_start = 0.5 + 0.001 * $urandom_range(19999, 0);
    note($sformatf("seed %0d, clk_core %0.3f ns from %0.3f ns, clk_fabric %0.1f ns from %0.3f ns",
                   seed, core_period, core_start, FABRIC_PERIOD, fabric_start));

    fork
      run_core_clock();
      run_fabric_clock();
      begin
        #(watchdog_limit);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    case (test_name)
      "workload":     bench.test_workload();
      "update":       bench.test_update();
      "errors":       bench.test_errors();
      "drops":        bench.test_drops();
      "extremes":     bench.test_extremes();
      "clears":       bench.test_clears();
      "reset_fabric": bench.test_reset_fabric();
      "reset_core":   bench.test_reset_core();
      "reset_both":   bench.test_reset_both();
      "reset_sweep":  bench.test_reset_sweep();
      "index_edges":  bench.test_index_edges();
      "drop_count":   bench.test_drop_count();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    bench.wait_outputs_done();
    finish_bench();
  end

endmodule

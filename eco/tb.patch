diff -ruN a/tb/woodruff_cem_tb.sv b/tb/woodruff_cem_tb.sv
--- a/tb/woodruff_cem_tb.sv	2026-12-23 17:53:38.430513585 +0000
+++ b/tb/woodruff_cem_tb.sv	2026-12-23 18:40:15.807219721 +0000
@@ -266,6 +266,126 @@
   endtask
 
   // ==========================================================================
+  // Saturation flag
+  // ==========================================================================
+
+  // Times are in picoseconds, so that ties between the clocks compare exactly.
+  // Each DROPS write or core reset clears the core's flag at a time between
+  // its early and late bound.
+  longint saturation_edges [$];
+  longint clear_early [$];
+  longint clear_late [$];
+  longint fabric_releases [$];
+  int     saturation_reads = 0;
+  int     saturation_open_reads = 0;
+
+  function automatic longint picoseconds(realtime t);
+    return longint'(t * 1000.0);
+  endfunction
+
+  function automatic longint edge_ps(longint number);
+    return picoseconds(core_start) + (number - 1) * (picoseconds(core_high) + picoseconds(core_low));
+  endfunction
+
+  // Third rising edge of clk_fabric after t
+  function automatic longint third_fabric_edge(longint t);
+    longint first_ps;
+    longint period_ps;
+    first_ps = picoseconds(fabric_start);
+    period_ps = picoseconds(FABRIC_PERIOD);
+    if (t < first_ps)
+      return first_ps + 2 * period_ps;
+    return first_ps + ((t - first_ps) / period_ps + 3) * period_ps;
+  endfunction
+
+  function automatic longint last_fabric_release(longint t);
+    longint release_ps;
+    release_ps = -1;
+    foreach (fabric_releases[i])
+      if (fabric_releases[i] <= t)
+        release_ps = fabric_releases[i];
+    return release_ps;
+  endfunction
+
+  // First or second rising clk_fabric edge after ahb_hresetn rose
+  function automatic bit in_reset_window(longint read_ps);
+    longint release_ps;
+    release_ps = last_fabric_release(read_ps);
+    return release_ps >= 0 && read_ps < third_fabric_edge(release_ps);
+  endfunction
+
+  task automatic saturation_restart();
+    saturation_edges.delete();
+    clear_early.delete();
+    clear_late.delete();
+    fabric_releases.delete();
+  endtask
+
+  task automatic record_saturation(longint drive_edge);
+    if (model.klystron_clipped != 0)
+      saturation_edges.push_back(drive_edge + model.saturation_edge(SITE_KLYSTRON, 0));
+    for (int g = 0; g < 8; g++)
+      for (int s = SITE_FORWARD_WAVE; s < SITE_COUNT; s++)
+        if (model.cavity_clipped[g][s] != 0)
+          saturation_edges.push_back(drive_edge + model.saturation_edge(site_t'(s), g % 4));
+  endtask
+
+  // The core reset clears the flag at once and ends every pass in flight
+  task automatic saturation_core_reset();
+    longint now;
+    now = picoseconds($realtime);
+    for (int i = saturation_edges.size() - 1; i >= 0; i--)
+      if (edge_ps(saturation_edges[i]) > now)
+        saturation_edges.delete(i);
+    clear_early.push_back(now);
+    clear_late.push_back(now);
+  endtask
+
+  // SATURATED of a STATUS read whose address phase is registered at read_ps:
+  // 0 or 1 where the specification decides it, else 2
+  function automatic int saturation_expected(longint read_ps);
+    longint release_ps;
+    longint event_ps;
+    longint visible_ps;
+    longint earlier_ps;
+    bit     cleared;
+
+    if (in_reset_window(read_ps))
+      return 0;
+    release_ps = last_fabric_release(read_ps);
+
+    visible_ps = -1;
+    earlier_ps = -1;
+    foreach (saturation_edges[i]) begin
+      event_ps = edge_ps(saturation_edges[i]);
+      if (event_ps < read_ps && event_ps > earlier_ps)
+        earlier_ps = event_ps;
+      if (third_fabric_edge(event_ps > release_ps ? event_ps : release_ps) <= read_ps && event_ps > visible_ps)
+        visible_ps = event_ps;
+    end
+
+    // Set, and no clear can have come after it
+    if (visible_ps >= 0) begin
+      cleared = 1'b0;
+      foreach (clear_early[k])
+        if (clear_late[k] >= visible_ps && clear_early[k] < read_ps)
+          cleared = 1'b1;
+      if (!cleared)
+        return 1;
+    end
+
+    // Cleared after every earlier set, and the clear has crossed
+    if (model.tentative.size() != 0)
+      return 2;
+    if (earlier_ps < 0)
+      return 0;
+    foreach (clear_early[k])
+      if (clear_early[k] >= earlier_ps && third_fabric_edge(clear_late[k]) <= read_ps)
+        return 0;
+    return 2;
+  endfunction
+
+  // ==========================================================================
   // Drive traffic
   // ==========================================================================
 
@@ -346,6 +466,7 @@
         fail($sformatf("testbench: two outputs expected at edge %0d", drive_edge + 32 + 4 * (g % 4)));
       expected[key] = entry;
     end
+    record_saturation(drive_edge);
   endtask
 
   task automatic flush_core_expectations();
@@ -563,6 +684,7 @@
         return;
       end
       ahb_hresetn = 1'b1;
+      fabric_releases.push_back(picoseconds($realtime));
       fabric_release_edge = -1;
     end
 
@@ -639,6 +761,8 @@
       fail($sformatf("%0d outputs still expected at the end", expected.num()));
     $display("%s: %0d samples accepted, %0d dropped, %0d outputs checked, %0d errors",
              test_name, model.accepted_count, model.dropped_count, outputs_seen, error_count);
+    $display("%s: %0d STATUS reads, SATURATED decided in %0d", test_name, saturation_reads,
+             saturation_reads - saturation_open_reads);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -646,6 +770,32 @@
     $finish;
   endtask
 
+  // OVERRUN and SATURATED of a finished STATUS read, as its timing decides
+  function automatic bit [31:0] status_timed(int id, bit [31:0] expect_data);
+    longint read_ps;
+    int     verdict;
+    read_ps = picoseconds(result_taken_time[id]);
+    if (in_reset_window(read_ps))
+      expect_data[2] = 1'b0;
+    verdict = saturation_expected(read_ps);
+    saturation_reads++;
+    if (verdict == 2) begin
+      saturation_open_reads++;
+      model.saturated_read = result_data[id][3];
+    end
+    else begin
+      model.saturated_read = verdict[0];
+    end
+    expect_data[3] = model.saturated_read;
+    return expect_data;
+  endfunction
+
+  // A DROPS write clears the flag between its address phase and its end
+  task automatic saturation_clear(int id);
+    clear_early.push_back(picoseconds(result_taken_time[id]));
+    clear_late.push_back(picoseconds(result_done_time[id]));
+  endtask
+
   // ==========================================================================
   // Procedures
   // ==========================================================================
@@ -714,17 +864,21 @@
                        result_error[id] ? "ERROR" : "OKAY"));
         return;
       end
+      region = decode(address);
+      if (!write && !expect_error && region == REGION_STATUS)
+        expect_data = status_timed(id, expect_data);
       if (!write && expect_error && result_data[id] != 32'd0)
         fail($sformatf("%s: refused read returned 0x%08h", access, result_data[id]));
       if (!write && !expect_error && result_data[id] != expect_data)
         fail($sformatf("%s: read 0x%08h, expected 0x%08h", access, result_data[id], expect_data));
-      region = decode(address);
       if (!expect_error && (region == REGION_ID || region == REGION_CTRL || region == REGION_STATUS)
           && result_waits[id] != ((write && region == REGION_CTRL) ? 1 : 0)) begin
         wait_state_count++;
         if (wait_state_count == 1)
           fail($sformatf("%s: fabric register served with %0d wait states", access, result_waits[id]));
       end
+      if (write && !expect_error && region == REGION_DROPS)
+        saturation_clear(id);
       if (write && !expect_error)
         model.host_apply(address, data, core_edge);
     endtask
@@ -1021,7 +1175,8 @@
       FIRST_ID_READ,
       FIRST_DROPS_WRITE,
       FIRST_CTRL_READ,
-      FIRST_DROPS_READ
+      FIRST_DROPS_READ,
+      FIRST_STATUS_READS
     } first_access_t;
 
     int      fabric_first_id = -1;
@@ -1029,12 +1184,18 @@
     realtime core_reset_time = 0.0;
 
     task automatic submit_first(first_access_t kind, output int id);
+      int next_id;
       id = -1;
       case (kind)
         FIRST_ID_READ:     host_submit(1'b0, ADDRESS_ID, 32'd0, 3'd2, 2'b10, 1'b1, 0, id);
         FIRST_DROPS_WRITE: host_submit(1'b1, ADDRESS_DROPS, $urandom(), 3'd2, 2'b10, 1'b1, 0, id);
         FIRST_CTRL_READ:   host_submit(1'b0, ADDRESS_CTRL, 32'd0, 3'd2, 2'b10, 1'b1, 0, id);
         FIRST_DROPS_READ:  host_submit(1'b0, ADDRESS_DROPS, 32'd0, 3'd2, 2'b10, 1'b1, 0, id);
+        FIRST_STATUS_READS: begin
+          host_submit(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, 2'b10, 1'b1, 0, id);
+          for (int i = 1; i < 4; i++)
+            host_submit(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, 2'b10, 1'b1, 0, next_id);
+        end
         default: ;
       endcase
     endtask
@@ -1046,6 +1207,7 @@
     // Effects seen at the assertion of each reset
     task automatic core_reset_applied();
       model.core_reset();
+      saturation_core_reset();
       flush_core_expectations();
       core_gate = GATE_RESET;
     endtask
@@ -1174,6 +1336,11 @@
       bit [31:0] expect_data;
       if (fabric_first_id < 0)
         return;
+      if (first == FIRST_STATUS_READS) begin
+        window_reads(fabric_first_id);
+        fabric_first_id = -1;
+        return;
+      end
       host_wait(fabric_first_id);
       case (first)
         FIRST_ID_READ:   expect_data = ID_VALUE;
@@ -1183,8 +1350,10 @@
       if (result_lost[fabric_first_id] || result_error[fabric_first_id])
         fail($sformatf("access %0d in the first cycle after ahb_hresetn rose was %s", first,
                        result_lost[fabric_first_id] ? "lost" : "refused"));
-      else if (first == FIRST_DROPS_WRITE)
+      else if (first == FIRST_DROPS_WRITE) begin
+        saturation_clear(fabric_first_id);
         model.clear_drops(core_edge);
+      end
       else if (result_data[fabric_first_id] != expect_data)
         fail($sformatf("access in the first cycle after ahb_hresetn rose read 0x%08h, expected 0x%08h",
                        result_data[fabric_first_id], expect_data));
@@ -1244,6 +1413,419 @@
     endtask
 
     // ==========================================================================
+    // Saturation
+    // ==========================================================================
+
+    // The drive indexes table entry 255, and the gain is chosen per case
+    complex_t           clip_drive = '{re: 16'sd23170, im: 16'sd23170};
+    localparam int      CLIP_INDEX = 255;
+    woodruff_cem_model  trial;
+    int                 last_clip_cavity = -1;
+
+    task automatic zero_coefficients();
+      for (int p = 0; p < 2; p++)
+        for (int c = 0; c < 4; c++)
+          for (int w = 0; w < 4; w++) begin
+            host_check(1'b1, coefficient_address(p, 16 * c + w, 1'b1), 32'd0, 3'd2, "coefficient");
+            host_check(1'b1, coefficient_address(p, 16 * c + w, 1'b0), 32'd0, 3'd2, "coefficient");
+          end
+    endtask
+
+    // W, L, A, B, C, P, D_rf, D_fr in word order
+    task automatic write_cavity(int g, bit [31:0] half [8]);
+      for (int w = 0; w < 4; w++) begin
+        host_check(1'b1, coefficient_address(g / 4, 16 * (g % 4) + w, 1'b1), half[2 * w], 3'd2, "coefficient");
+        host_check(1'b1, coefficient_address(g / 4, 16 * (g % 4) + w, 1'b0), half[2 * w + 1], 3'd2, "coefficient");
+      end
+    endtask
+
+    // Gain of the clip drive for a real K (imaginary = 0) or an imaginary one
+    function automatic bit [31:0] clip_gain(shortint gain, bit imaginary);
+      return imaginary ? {gain, gain} : {gain, shortint'(-gain)};
+    endfunction
+
+    // Kept results of a step that clip only this result, in one part
+    function automatic bit [SITE_COUNT-1:0][1:0] clip_mask(site_t site, bit imaginary);
+      bit [SITE_COUNT-1:0][1:0] mask;
+      mask = '0;
+      mask[site] = imaginary ? 2'b10 : 2'b01;
+      return mask;
+    endfunction
+
+    // Draw coefficients for cavity g and a gain until the first step from
+    // rest clips this result alone, in one part and one direction
+    task automatic find_clip(site_t site, int g, bit imaginary, bit low,
+                             output bit [31:0] gain, output bit [31:0] half [8]);
+      shortint        palette [10] = '{0, 0, 8192, -8192, 16384, -16384, 24576, -24576, 32767, -32768};
+      cavity_output_t outputs [8];
+      bit             found;
+
+      if (trial == null)
+        trial = new();
+      foreach (trial.coefficient[p, w])
+        trial.coefficient[p][w] = '0;
+      found = 1'b0;
+      for (int attempt = 0; attempt < 20000 && !found; attempt++) begin
+        if (site == SITE_KLYSTRON) begin
+          foreach (half[k])
+            half[k] = 32'd0;
+          gain = clip_gain(low ? -16'sd32767 : 16'sd32767, imaginary);
+        end
+        else begin
+          foreach (half[k])
+            half[k] = {palette[$urandom_range(9, 0)], $urandom_range(1, 0) ? palette[$urandom_range(9, 0)] : 16'sd0};
+          gain = {palette[$urandom_range(7, 2)], palette[$urandom_range(7, 0)]};
+        end
+
+        trial.core_reset();
+        foreach (trial.saturations[i, j])
+          trial.saturations[i][j] = 0;
+        trial.table_word[CLIP_INDEX] = gain;
+        for (int w = 0; w < 4; w++)
+          trial.coefficient[g / 4][16 * (g % 4) + w] = {half[2 * w], half[2 * w + 1]};
+        trial.step(clip_drive, outputs);
+
+        found = trial.saturations[site][low] != 0 && trial.saturations[site][!low] == 0;
+        if (site == SITE_KLYSTRON)
+          found = found && trial.klystron_clipped == (imaginary ? 2'b10 : 2'b01) && trial.cavity_clipped[g] == '0;
+        else
+          found = found && trial.klystron_clipped == '0 && trial.cavity_clipped[g] == clip_mask(site, imaginary);
+      end
+      if (!found)
+        fail($sformatf("testbench: no coefficients clip result %0d of cavity %0d alone", site, g));
+    endtask
+
+    // A STATUS read in every fabric cycle until until_ps, each judged by its
+    // timing. With flag_ps, the reads must include the last edge before the
+    // core's flag is set and the third edge after it.
+    task automatic poll_status(longint until_ps, longint flag_ps = -1);
+      int        ids [$];
+      int        id;
+      bit        expect_error;
+      bit [31:0] expect_data;
+      bit        before_seen;
+      bit        bound_seen;
+      longint    taken_ps;
+
+      while (picoseconds($realtime) < until_ps) begin
+        host_submit(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, 2'b10, 1'b1, 0, id);
+        ids.push_back(id);
+        @(negedge clk_fabric);
+        #0.01;
+      end
+
+      before_seen = 1'b0;
+      bound_seen = 1'b0;
+      foreach (ids[i]) begin
+        host_wait(ids[i]);
+        expect_error = model.host_expect(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, expect_data);
+        host_compare(ids[i], 1'b0, ADDRESS_STATUS, 32'd0, 3'd2, expect_error, expect_data, "status poll");
+        taken_ps = picoseconds(result_taken_time[ids[i]]);
+        if (taken_ps <= flag_ps && taken_ps > flag_ps - picoseconds(FABRIC_PERIOD))
+          before_seen = 1'b1;
+        if (taken_ps == third_fabric_edge(flag_ps))
+          bound_seen = 1'b1;
+      end
+      if (flag_ps >= 0 && !(before_seen && bound_seen))
+        fail("testbench: STATUS polling missed the edges around the saturation");
+    endtask
+
+    // One clip drive, with STATUS read in every cycle until every result of
+    // its pass can show
+    task automatic clip_sample(longint flag_offset = -1);
+      longint drive_edge;
+      plan_value(16, clip_drive);
+      wait_accepted(1);
+      drive_edge = model.last_accepted_edge;
+      if (flag_offset < 0)
+        poll_status(third_fabric_edge(edge_ps(drive_edge + 44)) + picoseconds(FABRIC_PERIOD));
+      else
+        poll_status(third_fabric_edge(edge_ps(drive_edge + flag_offset)) + picoseconds(FABRIC_PERIOD),
+                    edge_ps(drive_edge + flag_offset));
+      wait_outputs_done();
+    endtask
+
+    // From frozen with CLEAR_STATE = 1 back to frozen with CLEAR_STATE = 1
+    task automatic clip_case(site_t site, int g, bit imaginary, bit low);
+      bit [31:0] gain;
+      bit [31:0] half [8];
+      bit [31:0] zero [8] = '{default: 32'd0};
+
+      note($sformatf("clip of result %0d alone, cavity %0d, %s part, %s", site, g,
+                     imaginary ? "imaginary" : "real", low ? "low" : "high"));
+      find_clip(site, g, imaginary, low, gain, half);
+      if (last_clip_cavity >= 0)
+        write_cavity(last_clip_cavity, zero);
+      host_check(1'b1, 16'(ADDRESS_TABLE + 4 * CLIP_INDEX), gain, 3'd2, "clip gain");
+      write_cavity(g, half);
+      set_cavity(g, 1, 1);
+      last_clip_cavity = g;
+      release_update(32'd0);
+
+      clip_sample(model.saturation_edge(site, g % 4));
+      if (site == SITE_KLYSTRON ? model.klystron_clipped == '0 : model.cavity_clipped[g] != clip_mask(site, imaginary))
+        fail("testbench: the sample did not clip the chosen result alone");
+
+      // Cleared while idle, with the clip still held in the datapath
+      host_check(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, "drops clear");
+      poll_status(picoseconds($realtime) + 400000);
+      request_update(1'b1);
+    endtask
+
+    // Every product of the pass is near full scale with one sign, so a sum of
+    // two of them, or of one and a shifted term, clips in the combine slots
+    // whose result is not kept (C * s + P * s at offset 10, for example). The
+    // kept results stay in range because v_r = C * s - v_f is near 0.
+    task automatic unused_slots(bit imaginary, bit low);
+      bit [31:0] half [8];
+      int        events;
+
+      note($sformatf("clips in unused combine slots, %s part, %s", imaginary ? "imaginary" : "real",
+                     low ? "low" : "high"));
+      half = '{32'h7FFF_0000, 32'd0, 32'd0, 32'h7FFF_0000, 32'h7FFF_0000, 32'h7FFF_0000,
+               32'h7FFF_0000, 32'h7FFF_0000};
+      host_check(1'b1, 16'(ADDRESS_TABLE + 4 * CLIP_INDEX), clip_gain(low ? -16'sd22600 : 16'sd22600, imaginary),
+                 3'd2, "gain");
+      for (int g = 0; g < 8; g++) begin
+        write_cavity(g, half);
+        set_cavity(g, 1, 1);
+      end
+      last_clip_cavity = -1;
+      release_update(32'd0);
+
+      events = saturation_edges.size();
+      for (int i = 0; i < 4; i++)
+        plan_value(16, clip_drive);
+      wait_accepted(1);
+      poll_status(picoseconds($realtime) + 900000);
+      wait_outputs_done();
+      if (saturation_edges.size() != events)
+        fail("testbench: a kept result clipped in the unused-slot case");
+      poll_status(picoseconds($realtime) + 200000);
+      request_update(1'b1);
+      zero_coefficients();
+    endtask
+
+    task automatic saturation_cases();
+      host_check(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, "drops clear");
+      release_update(32'd0);
+      request_update(1'b1);
+      zero_coefficients();
+      check_drops();
+      last_clip_cavity = -1;
+
+      clip_case(SITE_KLYSTRON, 0, 1'b0, 1'b0);
+      clip_case(SITE_KLYSTRON, 0, 1'b1, 1'b1);
+      for (int p = 0; p < 2; p++)
+        for (int s = SITE_FORWARD_WAVE; s < SITE_COUNT; s++)
+          clip_case(site_t'(s), 4 * p + (s + p) % 4, 1'((s + p) % 2), 1'((s / 2 + p) % 2));
+
+      write_cavity(last_clip_cavity, '{default: 32'd0});
+      unused_slots(1'b0, 1'b0);
+      unused_slots(1'b1, 1'b1);
+      check_drops();
+    endtask
+
+    // STATUS in the first four cycles after ahb_hresetn rose. OVERRUN and
+    // SATURATED read 0 in the first two, and the core's flags after.
+    task automatic window_reads(int first_id);
+      bit [31:0] expect_data;
+      int        id;
+      longint    taken_ps;
+      for (int k = 0; k < 4; k++) begin
+        id = first_id + k;
+        host_wait(id);
+        if (result_lost[id] || result_error[id]) begin
+          fail($sformatf("STATUS read %0d after ahb_hresetn rose was %s", k, result_lost[id] ? "lost" : "refused"));
+          continue;
+        end
+        taken_ps = picoseconds(result_taken_time[id]);
+        if (in_reset_window(taken_ps) != (k < 2))
+          fail($sformatf("testbench: STATUS read %0d after ahb_hresetn rose taken at the wrong edge", k));
+        if (k >= 2 && saturation_expected(taken_ps) != 1)
+          fail("testbench: SATURATED not set before the fabric reset");
+        expect_data = status_timed(id, {28'd0, 1'b0, model.overrun, 2'b00});
+        if ((result_data[id] & 32'hC) != (expect_data & 32'hC))
+          fail($sformatf("STATUS read %0d after ahb_hresetn rose: 0x%08h, expected OVERRUN %0d SATURATED %0d",
+                         k, result_data[id], expect_data[2], expect_data[3]));
+      end
+    endtask
+
+    // The drop count changes at the second edge after the one that registers
+    // the dropped drive. The specification leaves this edge open, so it was
+    // measured against the flag's set edge, which the clip cases bound.
+    localparam int DROP_COUNT_DELAY = 2;
+
+    // A K clip in one sample of a drive held high, and a DROPS write whose
+    // address phase moves by 4 ns each trial across the flag's set edge. The
+    // count left after the clear gives the clear edge, and a saturation at
+    // that edge or earlier is cleared.
+    task automatic drops_clear_sweep();
+      complex_t    zero = '{re: 16'sd0, im: 16'sd0};
+      longint      first_edge;
+      longint      event_edge;
+      longint      target_ps;
+      longint      period_ps;
+      longint      matched [$];
+      int          events;
+      int unsigned accepted_before;
+      int          id;
+      int          count;
+      int          same_edge;
+      longint      nearest;
+      longint      farthest;
+      int          kept;
+      int          lost;
+      bit          error;
+      bit [31:0]   drops_read;
+      bit [31:0]   status_read;
+      bit          expect_set;
+
+      request_update(1'b1);
+      zero_coefficients();
+      host_check(1'b1, 16'(ADDRESS_TABLE + 4 * CLIP_INDEX), clip_gain(16'sd32767, 1'b0), 3'd2, "clip gain");
+      release_update(32'd0);
+      host_check(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, "drops clear");
+      check_drops();
+
+      period_ps = picoseconds(FABRIC_PERIOD);
+      same_edge = 0;
+      nearest = 1000;
+      farthest = -1000;
+      kept = 0;
+      lost = 0;
+      for (int trial_index = 0; trial_index < 48; trial_index++) begin
+        events = saturation_edges.size();
+        accepted_before = model.accepted_count;
+        for (int i = 0; i < 96; i++)
+          plan_value(1, i == 32 ? clip_drive : zero);
+        wait_accepted(1);
+        first_edge = model.last_accepted_edge;
+        event_edge = first_edge + 32 + model.saturation_edge(SITE_KLYSTRON, 0);
+
+        target_ps = edge_ps(event_edge) - 170000 + 4000 * trial_index;
+        target_ps = third_fabric_edge(target_ps - 1) - 2 * period_ps;
+        wait_until((target_ps - period_ps / 2 - 500) / 1000.0);
+        host_submit(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, 2'b10, 1'b1, 0, id);
+        host_wait(id);
+        if (result_error[id] || result_lost[id] || picoseconds(result_taken_time[id]) != target_ps)
+          fail("testbench: DROPS write of the sweep not taken at its edge");
+        wait_outputs_done();
+        if (model.accepted_count - accepted_before != 6 || saturation_edges.size() != events + 1)
+          fail("testbench: sweep trial did not accept 6 samples with one clip");
+        repeat (4) @(negedge clk_fabric);
+        host_access(1'b0, ADDRESS_DROPS, 32'd0, error, drops_read);
+        host_access(1'b0, ADDRESS_STATUS, 32'd0, error, status_read);
+
+        // Clear edges that leave this count
+        matched.delete();
+        for (longint clear_edge = first_edge; clear_edge <= first_edge + 96 + DROP_COUNT_DELAY; clear_edge++) begin
+          count = 0;
+          for (longint d = first_edge; d < first_edge + 96; d++)
+            if ((d - first_edge) % 16 != 0 && d + DROP_COUNT_DELAY > clear_edge)
+              count++;
+          if (count == int'(drops_read[15:0]))
+            matched.push_back(clear_edge);
+        end
+        if (matched.size() == 0) begin
+          fail($sformatf("DROPS read %0d after a sweep trial, not a count that a clear can leave", drops_read));
+        end
+        else if (matched[0] > event_edge || matched[matched.size() - 1] <= event_edge) begin
+          expect_set = matched[0] < event_edge;
+          if (status_read[3] != expect_set)
+            fail($sformatf("DROPS write at edge %0d, saturation at %0d: SATURATED read %0d", matched[0],
+                           event_edge, status_read[3]));
+          if (expect_set)
+            kept++;
+          else
+            lost++;
+          if (matched.size() == 1 && matched[0] == event_edge)
+            same_edge++;
+          if (matched[0] - event_edge < nearest)
+            nearest = matched[0] - event_edge;
+          if (matched[0] - event_edge > farthest)
+            farthest = matched[0] - event_edge;
+        end
+
+        host_check(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, "drops clear");
+        check_drops();
+      end
+      note($sformatf("DROPS write against the saturation: clear edge %0d to %0d cycles after it, %0d trials kept it, %0d cleared it, %0d in its cycle",
+                     nearest, farthest, kept, lost, same_edge));
+      if (same_edge == 0 || kept == 0 || lost == 0)
+        fail("testbench: the sweep did not place a saturation before, in and after the clear cycle");
+    endtask
+
+    // A clipped K stays in its gated stage, and must not set the flag again
+    // after a clear while frozen, while idle or after a core reset
+    task automatic klystron_hold();
+      request_update(1'b1);
+      zero_coefficients();
+      host_check(1'b1, 16'(ADDRESS_TABLE + 4 * CLIP_INDEX), clip_gain(-16'sd32767, 1'b1), 3'd2, "clip gain");
+      release_update(32'd0);
+      clip_sample(model.saturation_edge(SITE_KLYSTRON, 0));
+
+      request_update(1'b0);
+      host_check(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, "saturated while frozen");
+      host_check(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, "drops clear while frozen");
+      stream(12, 1, DRIVE_FULL);
+      poll_status(picoseconds($realtime) + 1000000);
+      wait_outputs_done();
+      check_drops();
+      release_update(32'd0);
+      poll_status(picoseconds($realtime) + 600000);
+
+      clip_sample(model.saturation_edge(SITE_KLYSTRON, 0));
+      core_reset_pulse(RESET_MINIMUM, FIRST_DROPS_READ);
+      drive_hold = 1'b0;
+      poll_status(picoseconds($realtime) + 1000000);
+      release_update(32'd0);
+      poll_status(picoseconds($realtime) + 600000);
+      plan_value(16, '{re: 16'sd0, im: 16'sd0});
+      wait_outputs_done();
+      check_drops();
+    endtask
+
+    // New coefficients that clip, written while frozen, set nothing until a
+    // sample runs
+    task automatic frozen_update();
+      bit [31:0] gain;
+      bit [31:0] half [8];
+      request_update(1'b1);
+      host_check(1'b1, ADDRESS_DROPS, 32'd0, 3'd2, "drops clear");
+      find_clip(SITE_FORWARD_OUT, 6, 1'b1, 1'b0, gain, half);
+      host_check(1'b1, 16'(ADDRESS_TABLE + 4 * CLIP_INDEX), gain, 3'd2, "clip gain");
+      write_cavity(6, half);
+      set_cavity(6, 1, 1);
+      stream(20, 1, DRIVE_FULL);
+      poll_status(picoseconds($realtime) + 1500000);
+      wait_outputs_done();
+      check_drops();
+      release_update(32'd0);
+      poll_status(picoseconds($realtime) + 600000);
+      clip_sample();
+      if (model.cavity_clipped[6][SITE_FORWARD_OUT] == '0)
+        fail("testbench: the coefficients of the frozen update did not clip");
+      check_drops();
+    endtask
+
+    // Flags set, then a fabric reset with STATUS read in its first four cycles
+    task automatic fabric_reset_flags();
+      request_update(1'b1);
+      host_check(1'b1, 16'(ADDRESS_TABLE + 4 * CLIP_INDEX), clip_gain(16'sd32767, 1'b1), 3'd2, "clip gain");
+      release_update(32'd0);
+      plan_value(16, clip_drive);
+      plan_drive(5, DRIVE_MODERATE);
+      wait_outputs_done();
+      check_drops();
+      if (!model.overrun)
+        fail("testbench: no overrun before the fabric reset");
+      fabric_reset_aligned(FIRST_STATUS_READS);
+      fabric_reset_recover(FIRST_STATUS_READS);
+      resume_and_check(6);
+    endtask
+
+    // ==========================================================================
     // Start-up and end
     // ==========================================================================
 
@@ -1255,6 +1837,7 @@
       core_reset_time = $realtime;
       model.core_reset();
       model.fabric_reset();
+      saturation_restart();
       flush_core_expectations();
       checking = 1'b1;
       core_gate = GATE_RESET;
@@ -1400,6 +1983,9 @@
       check_drops();
       host_check(1'b1, ADDRESS_DROPS, $urandom(), 3'd2, "drops clear");
       check_drops();
+
+      note("frozen update with coefficients that clip");
+      frozen_update();
     endtask
 
     // ==========================================================================
@@ -1726,6 +2312,9 @@
         request_update(1'($urandom()));
       end
       check_drops();
+
+      note("saturation of each kept result");
+      saturation_cases();
     endtask
 
     // ==========================================================================
@@ -1782,6 +2371,9 @@
       stream(12, 16, DRIVE_MODERATE);
       wait_outputs_done();
       check_drops();
+
+      note("klystron clip, then clears while frozen and by a core reset");
+      klystron_hold();
     endtask
 
     // ==========================================================================
@@ -1924,6 +2516,9 @@
         end
         resume_and_check(6);
       end
+
+      note("fabric reset with OVERRUN and SATURATED set");
+      fabric_reset_flags();
     endtask
 
     // ==========================================================================
@@ -2293,6 +2888,9 @@
       reset_under_drive(1'b1);
 
       resume_and_check(12);
+
+      note("DROPS write against a saturation, swept over the clear cycle");
+      drops_clear_sweep();
     endtask
 
   endclass

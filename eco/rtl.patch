diff -ruN a/rtl/cem_combine.sv b/rtl/cem_combine.sv
--- a/rtl/cem_combine.sv
+++ b/rtl/cem_combine.sv
@@ -9,7 +9,8 @@
   input  logic        use_other,
   input  logic        use_term,
   input  logic        negate,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        overflow
 );
 
   // --------------------------------------------------------------------------
@@ -35,7 +36,6 @@
   logic [33:0] partial_sum;
   logic [33:0] partial_carry;
   logic [33:0] sum;
-  logic        overflow;
 
   cem_carry_save #(
     .WIDTH (34)
diff -ruN a/rtl/cem_host_core.sv b/rtl/cem_host_core.sv
--- a/rtl/cem_host_core.sv
+++ b/rtl/cem_host_core.sv
@@ -18,10 +18,12 @@
   output logic [31:0]                 access_read_data,
   output logic                        core_running,
 
-  // Drop events and flag
+  // Drop and saturation events and flags
   input  logic                        drop,
   input  logic                        overrun_event,
   output logic                        overrun,
+  input  logic                        saturation_event,
+  output logic                        saturated,
 
   // Cavity delays and round trips
   output logic [32*PIPELINES-1:0]     delays,
@@ -138,7 +140,7 @@
   assign coefficient_write_mask = {{32{access_address[0]}}, {32{~access_address[0]}}};
 
   // ---------------------------------------------------------------------------
-  // Drop count and overrun
+  // Drop count, overrun and saturation
   // ---------------------------------------------------------------------------
 
   logic        drops_write;
@@ -150,9 +152,11 @@
     if (!rst_n) begin
       drop_count <= 16'd0;
       overrun    <= 1'b0;
+      saturated  <= 1'b0;
     end else if (drops_write) begin
       drop_count <= 16'd0;
       overrun    <= 1'b0;
+      saturated  <= 1'b0;
     end else begin
       if (drop & (drop_count != 16'hffff)) begin
         drop_count <= drop_count + 16'd1;
@@ -160,6 +164,9 @@
       if (overrun_event) begin
         overrun <= 1'b1;
       end
+      if (saturation_event) begin
+        saturated <= 1'b1;
+      end
     end
   end
 
diff -ruN a/rtl/cem_host_fabric.sv b/rtl/cem_host_fabric.sv
--- a/rtl/cem_host_fabric.sv
+++ b/rtl/cem_host_fabric.sv
@@ -27,6 +27,7 @@
   input  logic        frozen,
   input  logic        core_running,
   input  logic        overrun,
+  input  logic        saturated,
 
   // Crossing to the core
   output logic        access_request,
@@ -38,7 +39,7 @@
 );
 
   localparam int          CAVITIES = 4 * PIPELINES;
-  localparam logic [31:0] ID_VALUE = 32'h5743_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5743_0002;
 
   // ---------------------------------------------------------------------------
   // Status from the core
@@ -50,6 +51,7 @@
   logic frozen_seen;
   logic running_seen;
   logic overrun_seen;
+  logic saturated_seen;
   logic acknowledge_seen;
 
   cem_sync #(
@@ -81,6 +83,15 @@
 
   cem_sync #(
     .RESET_VALUE (1'b0)
+  ) u_saturated_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (saturated),
+    .q     (saturated_seen)
+  );
+
+  cem_sync #(
+    .RESET_VALUE (1'b0)
   ) u_acknowledge_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -244,7 +255,7 @@
       fabric_value = {30'd0, release_clear, update_request};
     end
     if (is_status) begin
-      fabric_value = {29'd0, overrun_seen, ~running_seen, frozen_seen};
+      fabric_value = {28'd0, saturated_seen, overrun_seen, ~running_seen, frozen_seen};
     end
   end
 
diff -ruN a/rtl/cem_klystron.sv b/rtl/cem_klystron.sv
--- a/rtl/cem_klystron.sv
+++ b/rtl/cem_klystron.sv
@@ -21,7 +21,10 @@
 
   // Klystron output, cycle 8
   output logic        k_valid,
-  output logic [31:0] k_data
+  output logic [31:0] k_data,
+
+  // Saturation event, cycle 9
+  output logic        saturation_event
 );
 
   // ---------------------------------------------------------------------------
@@ -221,14 +224,37 @@
     return sum[32] ? 16'h8000 : 16'h7fff;
   endfunction
 
+  function automatic logic saturates(input logic [2:0] sum_high);
+    return (sum_high != 3'b000) && (sum_high != 3'b111);
+  endfunction
+
   logic signed [32:0] sum_real;
   logic signed [32:0] sum_imag;
 
   assign sum_real = 33'(product[0]) - 33'(product[1]);
   assign sum_imag = 33'(product[2]) + 33'(product[3]);
 
+  logic real_overflow;
+  logic imag_overflow;
+
   always_ff @(posedge clk_output) begin
-    k_data <= {shift_saturate(sum_real), shift_saturate(sum_imag)};
+    k_data        <= {shift_saturate(sum_real), shift_saturate(sum_imag)};
+    real_overflow <= saturates(sum_real[32:30]);
+    imag_overflow <= saturates(sum_imag[32:30]);
+  end
+
+  // ---------------------------------------------------------------------------
+  // Cycle 8: saturation event
+  // ---------------------------------------------------------------------------
+
+  // The output stage holds its last overflow after the sample has passed,
+  // so the event is taken only in the cycle after K is loaded.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_event <= 1'b0;
+    end else begin
+      saturation_event <= stage_valid[8] & (real_overflow | imag_overflow);
+    end
   end
 
 endmodule
diff -ruN a/rtl/cem_pipeline.sv b/rtl/cem_pipeline.sv
--- a/rtl/cem_pipeline.sv
+++ b/rtl/cem_pipeline.sv
@@ -30,7 +30,8 @@
   output logic [15:0] probe_i,
   output logic [15:0] probe_q,
   output logic [2:0]  cavity,
-  output logic        valid
+  output logic        valid,
+  output logic        saturation_event
 );
 
   // ==========================================================================
@@ -311,6 +312,14 @@
   logic [31:0] side_result;
   logic        main_use_other;
   logic        main_use_term;
+  logic        main_real_overflow_next;
+  logic        main_imag_overflow_next;
+  logic        side_real_overflow_next;
+  logic        side_imag_overflow_next;
+  logic        main_real_overflow;
+  logic        main_imag_overflow;
+  logic        side_real_overflow;
+  logic        side_imag_overflow;
 
   // Main lane: v_f and s from both units, v_r and fwd from CMU0 and v_f
   assign main_use_other = token[4] | token[7];
@@ -323,7 +332,8 @@
     .use_other (main_use_other),
     .use_term  (main_use_term),
     .negate    (token[10]),
-    .result    (main_next[31:16])
+    .result    (main_next[31:16]),
+    .overflow  (main_real_overflow_next)
   );
 
   cem_combine u_main_imag (
@@ -333,7 +343,8 @@
     .use_other (main_use_other),
     .use_term  (main_use_term),
     .negate    (token[10]),
-    .result    (main_next[15:0])
+    .result    (main_next[15:0]),
+    .overflow  (main_imag_overflow_next)
   );
 
   // Side lane: probe and refl from CMU1
@@ -344,7 +355,8 @@
     .use_other (1'b0),
     .use_term  (token[13]),
     .negate    (1'b0),
-    .result    (side_next[31:16])
+    .result    (side_next[31:16]),
+    .overflow  (side_real_overflow_next)
   );
 
   cem_combine u_side_imag (
@@ -354,12 +366,17 @@
     .use_other (1'b0),
     .use_term  (token[13]),
     .negate    (1'b0),
-    .result    (side_next[15:0])
+    .result    (side_next[15:0]),
+    .overflow  (side_imag_overflow_next)
   );
 
   always_ff @(posedge datapath_clk) begin
-    main_result <= main_next;
-    side_result <= side_next;
+    main_result        <= main_next;
+    side_result        <= side_next;
+    main_real_overflow <= main_real_overflow_next;
+    main_imag_overflow <= main_imag_overflow_next;
+    side_real_overflow <= side_real_overflow_next;
+    side_imag_overflow <= side_imag_overflow_next;
   end
 
   // ==========================================================================
@@ -427,4 +444,29 @@
     end
   end
 
+  // ==========================================================================
+  // Saturation event
+  // ==========================================================================
+
+  // Overflows count only where a register keeps the result. The state loads
+  // from main_next with main_result, so its strobe is delayed one cycle. The
+  // offset 9 load of vf_early is left out because that value is never used.
+  logic state_loaded;
+  logic main_kept;
+  logic side_kept;
+
+  assign main_kept = token[5] | state_loaded | token[11] | token[14];
+  assign side_kept = token[11] | token[14];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state_loaded     <= 1'b0;
+      saturation_event <= 1'b0;
+    end else begin
+      state_loaded     <= (|state_write) & ~clear_state;
+      saturation_event <= (main_kept & (main_real_overflow | main_imag_overflow))
+                        | (side_kept & (side_real_overflow | side_imag_overflow));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/woodruff_cem.sv b/rtl/woodruff_cem.sv
--- a/rtl/woodruff_cem.sv
+++ b/rtl/woodruff_cem.sv
@@ -118,21 +118,23 @@
   logic [31:0]             table_read_data;
   logic                    k_valid;
   logic [31:0]             k_data;
+  logic                    klystron_saturation;
 
   cem_klystron u_klystron (
-    .clk             (clk_core),
-    .rst_n           (core_rst_n),
-    .scan_en         (scan_en),
-    .accept          (accept),
-    .drive_real      (drive_real),
-    .drive_imag      (drive_imag),
-    .host_enable     (table_enable),
-    .host_write      (host_write),
-    .host_address    (table_address),
-    .host_write_data (table_write_data),
-    .table_read_data (table_read_data),
-    .k_valid         (k_valid),
-    .k_data          (k_data)
+    .clk              (clk_core),
+    .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
+    .accept           (accept),
+    .drive_real       (drive_real),
+    .drive_imag       (drive_imag),
+    .host_enable      (table_enable),
+    .host_write       (host_write),
+    .host_address     (table_address),
+    .host_write_data  (table_write_data),
+    .table_read_data  (table_read_data),
+    .k_valid          (k_valid),
+    .k_data           (k_data),
+    .saturation_event (klystron_saturation)
   );
 
   // ---------------------------------------------------------------------------
@@ -147,6 +149,8 @@
   logic [31:0]             access_read_data;
   logic                    core_running;
   logic                    overrun;
+  logic                    saturation_event;
+  logic                    saturated;
   logic [8*CAVITIES-1:0]   delays;
   logic [6*CAVITIES-1:0]   round_trips;
   logic [PIPELINES-1:0]    coefficient_enable;
@@ -176,6 +180,7 @@
     .frozen             (frozen),
     .core_running       (core_running),
     .overrun            (overrun),
+    .saturated          (saturated),
     .access_request     (access_request),
     .holding_address    (holding_address),
     .holding_write      (holding_write),
@@ -200,6 +205,8 @@
     .drop                   (drop),
     .overrun_event          (overrun_event),
     .overrun                (overrun),
+    .saturation_event       (saturation_event),
+    .saturated              (saturated),
     .delays                 (delays),
     .round_trips            (round_trips),
     .table_enable           (table_enable),
@@ -227,39 +234,44 @@
   logic [2:0]  cavity  [PIPELINES];
   logic        valid   [PIPELINES];
 
+  logic [PIPELINES-1:0] pipeline_saturation;
+
   for (genvar p = 0; p < PIPELINES; p++) begin : g_pipeline
     cem_pipeline #(
       .INDEX (p)
     ) u_pipeline (
-      .clk             (clk_core),
-      .rst_n           (core_rst_n),
-      .scan_en         (scan_en),
-      .k_valid         (k_valid),
-      .k_sample        (sample),
-      .k_data          (k_data),
-      .pass_start      (pass_start),
-      .pass_sample     (sample),
-      .pass_step       (step),
-      .delays          (delays[32*p +: 32]),
-      .round_trips     (round_trips[24*p +: 24]),
-      .clear_state     (clear_state),
-      .host_enable     (coefficient_enable[p]),
-      .host_write      (host_write),
-      .host_address    (coefficient_address),
-      .host_write_data (coefficient_write_data),
-      .host_write_mask (coefficient_write_mask),
-      .host_read_data  (coefficient_read_data[64*p +: 64]),
-      .fwd_i           (fwd_i[p]),
-      .fwd_q           (fwd_q[p]),
-      .refl_i          (refl_i[p]),
-      .refl_q          (refl_q[p]),
-      .probe_i         (probe_i[p]),
-      .probe_q         (probe_q[p]),
-      .cavity          (cavity[p]),
-      .valid           (valid[p])
+      .clk              (clk_core),
+      .rst_n            (core_rst_n),
+      .scan_en          (scan_en),
+      .k_valid          (k_valid),
+      .k_sample         (sample),
+      .k_data           (k_data),
+      .pass_start       (pass_start),
+      .pass_sample      (sample),
+      .pass_step        (step),
+      .delays           (delays[32*p +: 32]),
+      .round_trips      (round_trips[24*p +: 24]),
+      .clear_state      (clear_state),
+      .host_enable      (coefficient_enable[p]),
+      .host_write       (host_write),
+      .host_address     (coefficient_address),
+      .host_write_data  (coefficient_write_data),
+      .host_write_mask  (coefficient_write_mask),
+      .host_read_data   (coefficient_read_data[64*p +: 64]),
+      .fwd_i            (fwd_i[p]),
+      .fwd_q            (fwd_q[p]),
+      .refl_i           (refl_i[p]),
+      .refl_q           (refl_q[p]),
+      .probe_i          (probe_i[p]),
+      .probe_q          (probe_q[p]),
+      .cavity           (cavity[p]),
+      .valid            (valid[p]),
+      .saturation_event (pipeline_saturation[p])
     );
   end
 
+  assign saturation_event = klystron_saturation | (|pipeline_saturation);
+
   // ---------------------------------------------------------------------------
   // East ports
   // ---------------------------------------------------------------------------

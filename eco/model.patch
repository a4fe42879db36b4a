diff -ruN a/model/woodruff_cem_model.sv b/model/woodruff_cem_model.sv
--- a/model/woodruff_cem_model.sv	2026-12-23 17:53:38.430339282 +0000
+++ b/model/woodruff_cem_model.sv	2026-12-23 18:28:48.743307420 +0000
@@ -58,7 +58,7 @@
   // Register map
   // ==========================================================================
 
-  localparam bit [31:0] ID_VALUE       = 32'h5743_0001;
+  localparam bit [31:0] ID_VALUE       = 32'h5743_0002;
   localparam bit [15:0] ADDRESS_ID     = 16'h0000;
   localparam bit [15:0] ADDRESS_CTRL   = 16'h0004;
   localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
@@ -156,6 +156,12 @@
     bit ctrl_clear;
     bit frozen_read;
     bit core_reset_read;
+    bit saturated_read;
+
+    // Kept results that the last step clipped, imaginary part in bit 1
+    bit [1:0]                  klystron_clipped;
+    bit [SITE_COUNT-1:0][1:0]  cavity_clipped [8];
+    bit [SITE_COUNT-1:0][1:0]  step_clipped;
 
     // Statistics
     int unsigned saturations [SITE_COUNT][2];
@@ -179,21 +185,28 @@
       fabric_reset();
       frozen_read = 1'b1;
       core_reset_read = 1'b0;
+      saturated_read = 1'b0;
+      klystron_clipped = '0;
+      foreach (cavity_clipped[g])
+        cavity_clipped[g] = '0;
     endfunction
 
     // ------------------------------------------------------------------------
     // Quantiser
     // ------------------------------------------------------------------------
 
-    function shortint quantise(longint value, site_t site);
+    function shortint quantise(longint value, site_t site, output bit clipped);
       longint shifted;
+      clipped = 1'b0;
       shifted = (value + 64'sd16384) >>> 15;
       if (shifted > 64'sd32767) begin
         saturations[site][0]++;
+        clipped = 1'b1;
         return 16'sh7FFF;
       end
       if (shifted < -64'sd32768) begin
         saturations[site][1]++;
+        clipped = 1'b1;
         return 16'sh8000;
       end
       return shortint'(shifted);
@@ -201,11 +214,27 @@
 
     function complex_t quantise_complex(longint re, longint im, site_t site);
       complex_t value;
-      value.re = quantise(re, site);
-      value.im = quantise(im, site);
+      bit       clipped_re;
+      bit       clipped_im;
+      value.re = quantise(re, site, clipped_re);
+      value.im = quantise(im, site, clipped_im);
+      step_clipped[site] |= {clipped_im, clipped_re};
       return value;
     endfunction
 
+    // Core edge, counted from the edge that registers the drive, at which a
+    // clip of this result sets the core's saturation flag
+    function int saturation_edge(site_t site, int local_cavity);
+      case (site)
+        SITE_KLYSTRON:       return 10;
+        SITE_FORWARD_WAVE:   return 23 + 4 * local_cavity;
+        SITE_STATE:          return 26 + 4 * local_cavity;
+        SITE_REFLECTED_WAVE: return 29 + 4 * local_cavity;
+        SITE_PROBE:          return 29 + 4 * local_cavity;
+        default:             return 32 + 4 * local_cavity;
+      endcase
+    endfunction
+
     // ------------------------------------------------------------------------
     // Resets and handshake
     // ------------------------------------------------------------------------
@@ -379,8 +408,10 @@
       n = sample_number;
       m = step_count;
 
+      step_clipped = '0;
       klystron_out = klystron(drive);
       klystron_history[n] = klystron_out;
+      klystron_clipped = step_clipped[SITE_KLYSTRON];
 
       for (int g = 0; g < 8; g++) begin
         pipeline = g / 4;
@@ -390,6 +421,7 @@
         word1 = coefficient[pipeline][base + 1];
         word2 = coefficient[pipeline][base + 2];
         word3 = coefficient[pipeline][base + 3];
+        step_clipped = '0;
         w    = word_to_complex(word0[63:32]);
         l    = word_to_complex(word0[31:0]);
         a    = word_to_complex(word1[63:32]);
@@ -440,6 +472,7 @@
           SITE_REFLECTED_OUT);
 
         reflected_history[g][5'(n)] = reflected_wave;
+        cavity_clipped[g] = step_clipped;
       end
     endfunction
 
@@ -470,7 +503,7 @@
         REGION_STATUS: begin
           if (write)
             return 1'b1;
-          read_data = {29'd0, overrun, core_reset_read, frozen_read};
+          read_data = {28'd0, saturated_read, overrun, core_reset_read, frozen_read};
         end
         REGION_CTRL: begin
           if (write && core_reset_read)

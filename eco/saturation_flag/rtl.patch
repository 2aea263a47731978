--- a/rtl/como_rbf.sv
+++ b/rtl/como_rbf.sv
@@ -84,6 +84,9 @@
   logic signed [9:0]         total;
   logic signed [15:0]        comb_out;
   logic signed [15:0]        halfband_out;
+  logic                      halfband_saturated;
+  logic                      fir_saturated;
+  logic                      saturation;
 
   // scan chains are stitched after synthesis
   assign scan_out = '0;
@@ -142,6 +145,7 @@
     .disarm(disarm),
     .clear(clear),
     .parser_fault(parser_fault),
+    .saturation(saturation),
     .line_samples(line_samples),
     .channel_mask(channel_mask),
     .channel_fault(channel_fault),
@@ -357,7 +361,8 @@
     .line_first(line_first),
     .line_phase(line_phase),
     .comb_out(comb_out),
-    .halfband_out(halfband_out)
+    .halfband_out(halfband_out),
+    .saturated(halfband_saturated)
   );
 
   fir_filter #(
@@ -372,7 +377,10 @@
     .rf_load(rf_load),
     .halfband_out(halfband_out),
     .coefficients(coefficients),
-    .rf_data(rf_data)
+    .rf_data(rf_data),
+    .saturated(fir_saturated)
   );
 
+  assign saturation = halfband_saturated || fir_saturated;
+
 endmodule
--- a/rtl/fir_filter.sv
+++ b/rtl/fir_filter.sv
@@ -10,7 +10,8 @@
   input  logic                       rf_load,
   input  logic signed [15:0]         halfband_out,
   input  logic [FIR_TAPS-1:0][11:0]  coefficients,
-  output logic signed [15:0]         rf_data
+  output logic signed [15:0]         rf_data,
+  output logic                       saturated
 );
 
   localparam int MULTIPLIERS = FIR_TAPS / 8;
@@ -124,6 +125,7 @@
 
   // saturate to 16 bits
   assign rounded = accumulator[ACCUMULATOR_WIDTH-1:11];
+  assign saturated = rf_load && (rounded > ROUNDED_WIDTH'(32767) || rounded < -ROUNDED_WIDTH'(32768));
 
   always_ff @(posedge output_clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/halfband_decimator.sv
+++ b/rtl/halfband_decimator.sv
@@ -6,7 +6,8 @@
   input  logic               line_first,
   input  logic [2:0]         line_phase,
   input  logic signed [15:0] comb_out,
-  output logic signed [15:0] halfband_out
+  output logic signed [15:0] halfband_out,
+  output logic               saturated
 );
 
   // magnitudes of taps 4 to 10, signs are applied in the partial sums
@@ -148,6 +149,9 @@
   assign filter_sum = 28'(partial_outer) + partial_inner;
   assign rounded = 17'(filter_sum >>> 11);
 
+  // out of range in the count that loads the output
+  assign saturated = chain_run && line_phase == 3'd6 && (rounded > 17'sd32767 || rounded < -17'sd32768);
+
   always_ff @(posedge output_clk or negedge rst_n) begin
     if (!rst_n) begin
       halfband_out <= '0;
--- a/rtl/line_control.sv
+++ b/rtl/line_control.sv
@@ -9,6 +9,7 @@
   input  logic        disarm,
   input  logic        clear,
   input  logic        parser_fault,
+  input  logic        saturation,
   input  logic [12:0] line_samples,
   input  logic [31:0] channel_mask,
   input  logic [31:0] channel_fault,
@@ -97,7 +98,7 @@
       cmd_ready <= (idle_next || (armed_next && !bs_valid)) && !memtest_enable;
       rf_valid <= rf_load;
       rf_first <= first_sample;
-      rf_error <= parser_fault || missed_start || gap || (|bank_fault) || (rf_error && !clear);
+      rf_error <= parser_fault || missed_start || gap || (|bank_fault) || saturation || (rf_error && !clear);
     end
   end
 

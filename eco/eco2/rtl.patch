--- rtl/swb_demod.sv
+++ rtl/swb_demod.sv
@@ -107,6 +107,7 @@
   logic        mix_frame_end;
   logic        negate_i;
   logic        negate_q;
+  logic [3:0]  mix_shift;
 
   assign negate_i = sum_phase[1];
   assign negate_q = sum_phase[1] ^ sum_phase[0];
@@ -134,6 +135,9 @@
     mix_q <= (sum_phase[0] ? even_sum : odd_sum) ^ {30{negate_q}};
     addend_i <= rounding_addend(half_step, negate_i, shift);
     addend_q <= rounding_addend(half_step, negate_q, shift);
+    // the shift that formed the addend goes on with the pixel, so that a
+    // write of DEMOD_SHIFT acts from one pixel on
+    mix_shift <= shift;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -152,6 +156,7 @@
   logic signed [29:0] round_q;
   logic               round_valid;
   logic               round_frame_end;
+  logic [3:0]         round_shift;
 
   swb_clock_gate u_round_gate (
     .clk         (clk),
@@ -163,6 +168,7 @@
   always_ff @(posedge round_clk) begin
     round_i <= mix_i + addend_i;
     round_q <= mix_q + addend_q;
+    round_shift <= mix_shift;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -181,8 +187,8 @@
   logic [15:0]        saturated_i;
   logic [15:0]        saturated_q;
 
-  assign shifted_i = round_i >>> shift;
-  assign shifted_q = round_q >>> shift;
+  assign shifted_i = round_i >>> round_shift;
+  assign shifted_q = round_q >>> round_shift;
 
   always_comb begin
     saturated_i = shifted_i[15:0];

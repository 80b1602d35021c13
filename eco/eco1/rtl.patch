--- rtl/swb_delay_guard.sv
+++ rtl/swb_delay_guard.sv
@@ -0,0 +1,68 @@
+module swb_delay_guard (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       load,
+  input  logic       issue,
+  input  logic       head_valid,
+  input  logic [7:0] low_bound,
+  input  logic       need_low_in,
+  input  logic       need_high_in,
+  input  logic [7:0] weight_in,
+  output logic       need_low,
+  output logic       need_high,
+  output logic [7:0] weight,
+  output logic       fell
+);
+
+  logic [7:0] previous_bound;
+  logic       stepped;
+  logic       mute;
+  logic       pixel_mute;
+
+  // first word of the head one cycle ago, and whether an issue moved the head
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_bound <= '0;
+      stepped <= 1'b0;
+    end else begin
+      previous_bound <= low_bound;
+      stepped <= issue && !load;
+    end
+  end
+
+  // The fetch unit has released every word below the previous head's first
+  // word, so a head that needs one of them would wait for ever. The channel
+  // is muted instead from that pixel to the end of the line. The comparison
+  // counts only in the first cycle of a head that an issue brought, and only
+  // while a line is issued, since after its last issue the head holds a
+  // pixel beyond the line.
+  assign fell = head_valid && stepped && low_bound < previous_bound && !mute;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mute <= 1'b0;
+    end else if (load) begin
+      mute <= 1'b0;
+    end else if (fell) begin
+      mute <= 1'b1;
+    end
+  end
+
+  // Readiness sees only the registered mute, to keep the comparison off the
+  // issue path. The pixel that falls behind may wait one cycle for it, and
+  // its weight is zero either way.
+  assign need_low = need_low_in && !mute;
+  assign need_high = need_high_in && !mute;
+
+  // mute of the issued pixel, in step with its samples at the lane
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pixel_mute <= 1'b0;
+    end else if (issue) begin
+      pixel_mute <= mute || fell;
+    end
+  end
+
+  assign weight = pixel_mute ? 8'd0 : weight_in;
+
+endmodule
--- rtl/swb_hold_status.sv
+++ rtl/swb_hold_status.sv
@@ -0,0 +1,36 @@
+module swb_hold_status (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        reg_strobe,
+  input  logic        reg_write,
+  input  logic [8:0]  reg_address,
+  // verilator lint_off UNUSEDSIGNAL
+  input  logic [31:0] reg_write_data,
+  // verilator lint_on UNUSEDSIGNAL
+  input  logic [31:0] map_read_data,
+  input  logic [7:0]  fell,
+  output logic [31:0] reg_read_data
+);
+
+  localparam logic [8:0] DELAY_HOLD_ADDRESS = 9'h043;
+
+  logic       selected;
+  logic [7:0] clear;
+  logic [7:0] held;
+
+  assign selected = reg_address == DELAY_HOLD_ADDRESS;
+  assign clear = reg_strobe && reg_write && selected ? reg_write_data[7:0] : 8'd0;
+
+  // a new event wins over a clear of the same bit
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held <= '0;
+    end else begin
+      held <= (held & ~clear) | fell;
+    end
+  end
+
+  // the register map reads 0 at this address
+  assign reg_read_data = map_read_data | (selected ? {24'd0, held} : 32'd0);
+
+endmodule
--- rtl/swb_part.sv
+++ rtl/swb_part.sv
@@ -85,6 +85,7 @@
   logic [8:0]  reg_address;
   logic [31:0] reg_write_data;
   logic [31:0] reg_read_data;
+  logic [31:0] map_read_data;
 
   swb_ring_node u_ring_node (
     .ring_clk       (ring_clk),
@@ -123,7 +124,7 @@
     .reg_write      (reg_write),
     .reg_address    (reg_address),
     .reg_write_data (reg_write_data),
-    .reg_read_data  (reg_read_data),
+    .reg_read_data  (map_read_data),
     .status         (status),
     .frame_count    (frame_count),
     .wait_count     (wait_count),
@@ -140,6 +141,20 @@
     .weight         (weight)
   );
 
+  logic [7:0] fell;
+
+  swb_hold_status u_hold_status (
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .reg_strobe     (reg_strobe),
+    .reg_write      (reg_write),
+    .reg_address    (reg_address),
+    .reg_write_data (reg_write_data),
+    .map_read_data  (map_read_data),
+    .fell           (fell),
+    .reg_read_data  (reg_read_data)
+  );
+
   // capture
   logic             capture_write;
   logic             capture_half;
@@ -292,6 +307,29 @@
     );
   end
 
+  // channels whose delay falls behind a released word are muted to the line end
+  logic [7:0]      guard_need_low;
+  logic [7:0]      guard_need_high;
+  logic [7:0][7:0] lane_weight;
+
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_guard
+    swb_delay_guard u_delay_guard (
+      .clk          (clk),
+      .rst_n        (core_rst_n),
+      .load         (line_load),
+      .issue        (issue),
+      .head_valid   (head_valid),
+      .low_bound    (low_bound[channel]),
+      .need_low_in  (need_low[channel]),
+      .need_high_in (need_high[channel]),
+      .weight_in    (weight[channel]),
+      .need_low     (guard_need_low[channel]),
+      .need_high    (guard_need_high[channel]),
+      .weight       (lane_weight[channel]),
+      .fell         (fell[channel])
+    );
+  end
+
   // banks: bank 2h+g holds half h of channel group g
   logic [3:0]       bank_enable;
   logic [3:0]       bank_write;
@@ -319,9 +357,9 @@
       .issue          (issue),
       .low_bound      (low_bound[4*group +: 4]),
       .next_low_bound (next_low_bound[4*group +: 4]),
-      .need_low       (need_low[4*group +: 4]),
+      .need_low       (guard_need_low[4*group +: 4]),
       .word_low       (word_low[4*group +: 4]),
-      .need_high      (need_high[4*group +: 4]),
+      .need_high      (guard_need_high[4*group +: 4]),
       .word_high      (word_high[4*group +: 4]),
       .offset         (offset[4*group +: 4]),
       .bank_enable    (group_enable),
@@ -399,7 +437,7 @@
       .x_low    (x_low[channel]),
       .x_high   (x_high[channel]),
       .fraction (fraction[channel]),
-      .weight   (weight[channel]),
+      .weight   (lane_weight[channel]),
       .product  (product[lane])
     );
   end

--- tb/swb_tb.sv
+++ tb/swb_tb.sv
@@ -2437,6 +2437,165 @@
     run_hold_case("mute", -1, -1, 0);
   endtask
 
+  // DEMOD_SHIFT written while a frame passes the demodulator
+  localparam int SHIFT_FRAMES = 6;
+  localparam int SHIFT_OFFSET = 160;
+
+  logic [63:0] shift_words [0:SHIFT_FRAMES*WORDS-1];
+  int shift_count = -1;
+
+  always @(posedge clk)
+    if (shift_count >= 0 && shift_count < SHIFT_FRAMES * WORDS && rst_n && rd_valid && rd_ready)
+      shift_words[shift_count++] = rd_data;
+
+  // I and Q of one pixel rounded from shift 0, where the case keeps y inside 16 bits
+  function automatic logic [31:0] shifted_pixel(input logic [31:0] pixel, input int shift);
+    logic [31:0] result;
+    for (int half = 0; half < 2; half++) begin
+      int value;
+      value = int'($signed(pixel[16*half +: 16]));
+      if (shift > 0)
+        value = (value + (1 << (shift - 1))) >>> shift;
+      result[16*half +: 16] = value[15:0];
+    end
+    return result;
+  endfunction
+
+  // Every pixel must have its old-shift value up to some pixel and its new-shift value from there
+  // on. A pixel whose two values agree counts for either.
+  function automatic void check_shift_frame(input int frame, input int old_shift, input int new_shift,
+                                            output int last_old, output int first_new);
+    logic [31:0] value;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    int word;
+    last_old = -1;
+    first_new = 2 * WORDS;
+    for (int pixel = 0; pixel < 2 * WORDS; pixel++) begin
+      word = pixel / 2;
+      value = shift_words[frame*WORDS + word][32*(pixel%2) +: 32];
+      old_value = shifted_pixel(iq_words[word][32*(pixel%2) +: 32], old_shift);
+      new_value = shifted_pixel(iq_words[word][32*(pixel%2) +: 32], new_shift);
+      if (value != old_value && value != new_value) begin
+        fail($sformatf("shift frame %0d word %0d pixel %0d: IQ %08h, expected %08h (DEMOD_SHIFT %0d) or %08h (%0d)",
+                       frame, word, pixel, value, old_value, old_shift, new_value, new_shift));
+      end else if (value != new_value) begin
+        if (first_new < pixel && last_old < first_new)
+          fail($sformatf("shift frame %0d word %0d pixel %0d: IQ %08h of DEMOD_SHIFT %0d after pixel %0d of %0d, expected %08h",
+                         frame, word, pixel, value, old_shift, first_new, new_shift, new_value));
+        last_old = pixel;
+      end else if (value != old_value && first_new > pixel) begin
+        first_new = pixel;
+      end
+    end
+  endfunction
+
+  // One write of DEMOD_SHIFT a frame, 15 to 0 and 0 to 15 in turn, sent after the stop command
+  // while the frame is demodulated. The next start follows once the write is answered. Each write
+  // is sent one clk cycle later than the one before, so that the pixels held in the mixer and
+  // rounding registers at the write move over the stages.
+  task automatic run_shift_sweep();
+    int reg_count;
+    int frames_start;
+    int frames;
+    int last;
+    int best;
+    int slot;
+    int old_shift [0:SHIFT_FRAMES-1];
+    int last_old [0:SHIFT_FRAMES-1];
+    int first_new [0:SHIFT_FRAMES-1];
+    longint base;
+    real target;
+    real edge_ns;
+
+    load_case("shift", reg_count);
+    if (reg_count < 0)
+      return;
+    model_frames = 1'b0;
+    keep_frames = 1'b0;
+    measure_frames = 1'b0;
+    frames_start = frames_received;
+    interleave_regs(reg_count);
+    configure_case(reg_count);
+    ring_write(0, TOP_DEMOD_SHIFT, 32'd15);
+    set_deadline(SHIFT_FRAMES * (case_words[2] * 6.5 + 2000.0) * period_ns + 400000.0);
+    last = int'(frame_words[1]);
+    shift_count = 0;
+
+    for (int frame = 0; frame < SHIFT_FRAMES; frame++) begin
+      old_shift[frame] = frame % 2 == 0 ? 15 : 0;
+      start_sequence(int'(case_words[2]));
+
+      // stretch one gap of the window so that a ring edge falls at the target after its last strobe
+      wait_strobes(last - 38);
+      repeat (2) @(negedge clk);
+      if (strobe_next > last - 33) begin
+        fail($sformatf("shift frame %0d planned too late", frame));
+        break;
+      end
+      base = strobe_cycle[last-40];
+      for (int strobe = last - 40; strobe < last; strobe++)
+        base += strobe_gap(strobe);
+      // A write sent about 4.3 ns after a clk edge reaches the core's synchronizer on an edge. Sent
+      // 0.5 to 2.7 ns after one, every write acts the same number of cycles after it is sent.
+      target = (SHIFT_OFFSET + frame) * clk_step_ns + 0.5;
+      best = 0;
+      edge_ns = 1.0e30;
+      for (int stretch = 0; stretch < 23; stretch++) begin
+        real candidate;
+        candidate = ring_edge_from(clk_edge_ns(base + stretch) + target);
+        if (candidate - clk_edge_ns(base + stretch) < edge_ns - clk_edge_ns(base + best)) begin
+          best = stretch;
+          edge_ns = candidate;
+        end
+      end
+      stretch_strobe = last - 32;
+      stretch_cycles = best;
+      wait_strobes(last + 1);
+      repeat (2) @(negedge clk);
+      stretch_strobe = -1;
+      if (strobe_cycle[last] != base + best)
+        fail($sformatf("last strobe of shift frame %0d in cycle %0d, expected %0d", frame, strobe_cycle[last],
+                       base + best));
+
+      stop_sequence();
+      if ($realtime > edge_ns - 30.0)
+        fail($sformatf("stop command of shift frame %0d answered after the planned write", frame));
+      while ($realtime < edge_ns - 30.0)
+        @(negedge ring_clk);
+      slot = ring_request(0, 1'b1, TOP_DEMOD_SHIFT, 32'(15 - old_shift[frame]), KIND_NORMAL);
+      ring_finish(slot, 200);
+      shadow[0][TOP_DEMOD_SHIFT] = 32'(15 - old_shift[frame]);
+      if (slot_sent_ns[slot] < edge_ns - 0.01 || slot_sent_ns[slot] > edge_ns + 0.01)
+        fail($sformatf("DEMOD_SHIFT of shift frame %0d sent at %0.3f ns, planned for %0.3f ns", frame,
+                       slot_sent_ns[slot], edge_ns));
+    end
+
+    // the last frame is read out after its own sequence, as the others were after the next start
+    last_shot = -1;
+    strobes_off();
+    drain(20000.0 * period_ns);
+    frames = shift_count / WORDS;
+    shift_count = -1;
+    if (frames_received - frames_start != SHIFT_FRAMES || frames != SHIFT_FRAMES)
+      fail($sformatf("%0d frames received in the shift sweep, expected %0d", frames_received - frames_start,
+                     SHIFT_FRAMES));
+    expect_register(0, TOP_MARKER_ERROR, 32'd0);
+
+    // one switch in each frame, and none earlier in the frame for a later write
+    for (int frame = 0; frame < frames; frame++) begin
+      check_shift_frame(frame, old_shift[frame], 15 - old_shift[frame], last_old[frame], first_new[frame]);
+      $display("shift: DEMOD_SHIFT %0d to %0d sent %0d cycles after the last strobe, pixels 0 to %0d old, %0d on new",
+               old_shift[frame], 15 - old_shift[frame], SHIFT_OFFSET + frame, last_old[frame], first_new[frame]);
+      if (last_old[frame] < 0 || first_new[frame] == 2 * WORDS)
+        fail($sformatf("shift frame %0d has one DEMOD_SHIFT throughout", frame));
+      for (int earlier = 0; earlier < frame; earlier++)
+        if (first_new[frame] <= last_old[earlier])
+          fail($sformatf("shift frame %0d switches by pixel %0d, frame %0d with an earlier write after pixel %0d",
+                         frame, first_new[frame], earlier, last_old[earlier]));
+    end
+  endtask
+
   // watchdog
   initial begin
     forever begin
@@ -2507,6 +2666,8 @@
         expect_holds(32'h0, "after the far frame");
         core_reset(3.0, 1'b0);
         run_hold_sweep();
+        core_reset(3.0, 1'b0);
+        run_shift_sweep();
       end
       "stall": begin
         run_case("stall");

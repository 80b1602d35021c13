--- tb/swb_tb.sv
+++ tb/swb_tb.sv
@@ -43,6 +43,7 @@
   localparam int PART_STATUS = 'h040;
   localparam int PART_FRAME_COUNT = 'h041;
   localparam int PART_WAIT_COUNT = 'h042;
+  localparam int PART_DELAY_HOLD = 'h043;
 
   // TRACK_COUNT at the top and G_STEP in a partition
   localparam int COMMON_ADDRESS = 'h004;
@@ -256,6 +257,9 @@
   int smp_number = -1;
   bit strobes_done = 1'b0;
   bit scramble_idle = 1'b1;
+  // gap after one strobe lengthened, to move a frame against ring_clk
+  int stretch_strobe = -1;
+  int stretch_cycles = 0;
   longint strobe_cycle [0:MAX_STROBES-1];
 
   int ready_mode = 0;
@@ -561,7 +565,7 @@
           ready_hold = 1'b1;
         if (ready_mode == 1 && strobe_next == hold_to)
           ready_hold = 1'b0;
-        strobe_wait = strobe_gap(strobe_next) - 1;
+        strobe_wait = strobe_gap(strobe_next) - 1 + (strobe_next == stretch_strobe ? stretch_cycles : 0);
         strobe_next++;
         if (strobe_next >= strobe_total) begin
           strobes_done = 1'b1;
@@ -1951,6 +1955,488 @@
     run_case("resets");
   endtask
 
+  // muting and DELAY_HOLD
+  logic [31:0] hold_words [0:MAX_FRAMES-1];
+  real ring_rise_ns = 0.0;
+
+  always @(posedge ring_clk)
+    ring_rise_ns = $realtime;
+
+  // DELAY_HOLD bits of each frame, partition p in bits 8p+7 to 8p
+  task automatic load_holds();
+    for (int index = 0; index < MAX_FRAMES; index++)
+      hold_words[index] = '0;
+    if (!file_exists(file_name("hold.hex")))
+      fail($sformatf("DELAY_HOLD file of %s is missing", case_folder));
+    else
+      $readmemh(file_name("hold.hex"), hold_words);
+  endtask
+
+  // DELAY_HOLD of all four partitions, read together
+  task automatic read_holds(output logic [31:0] values [1:4], output bit ok);
+    int slots [1:4];
+    ok = 1'b1;
+    @(negedge ring_clk);
+    for (int node = 1; node < 5; node++)
+      slots[node] = ring_request(node, 1'b0, PART_DELAY_HOLD, 32'hDEAD_0043, KIND_NORMAL);
+    for (int node = 1; node < 5; node++) begin
+      ring_finish(slots[node], 200);
+      values[node] = slot_answer[slots[node]];
+      ok &= slot_state[slots[node]] == SLOT_ANSWERED && !slot_error[slots[node]];
+    end
+  endtask
+
+  task automatic expect_holds(input logic [31:0] expected, input string when);
+    logic [31:0] values [1:4];
+    bit ok;
+    read_holds(values, ok);
+    for (int node = 1; node < 5; node++)
+      if (ok && values[node] != 32'(expected[8*(node-1) +: 8]))
+        fail($sformatf("partition %0d DELAY_HOLD %08h %s, expected %02h", node - 1, values[node], when,
+                       expected[8*(node-1) +: 8]));
+  endtask
+
+  task automatic write_holds(input logic [31:0] data [1:4]);
+    int slots [1:4];
+    @(negedge ring_clk);
+    for (int node = 1; node < 5; node++)
+      slots[node] = ring_request(node, 1'b1, PART_DELAY_HOLD, data[node], KIND_NORMAL);
+    for (int node = 1; node < 5; node++)
+      ring_finish(slots[node], 200);
+  endtask
+
+  task automatic clear_holds();
+    logic [31:0] data [1:4];
+    data = '{32'hFF, 32'hFF, 32'hFF, 32'hFF};
+    write_holds(data);
+  endtask
+
+  // counters and idle state at the end of a muting case
+  task automatic hold_case_counters(input int frames_start);
+    logic [31:0] value;
+    logic [31:0] waits [1:4];
+    bit ok;
+    int arrived;
+    arrived = frames_received - frames_start;
+    if (arrived != frame_total)
+      fail($sformatf("%0d frames received, expected %0d", arrived, frame_total));
+    expect_register(0, TOP_SHOT_DROP, case_words[7]);
+    expect_register(0, TOP_FRAME_DROP, case_words[8]);
+    expect_register(0, TOP_FRAME_COUNT, 32'(arrived));
+    expect_register(0, TOP_MARKER_ERROR, 32'd0);
+    for (int node = 1; node < 5; node++) begin
+      expect_register(node, PART_FRAME_COUNT, 32'(frame_total));
+      expect_register(node, PART_STATUS, 32'd0);
+      ring_read(node, PART_WAIT_COUNT, value, ok);
+      waits[node] = ok ? value : 0;
+    end
+    $display("%s: WAIT_COUNT of partitions 0 to 3: %0d %0d %0d %0d", case_folder, waits[1], waits[2], waits[3],
+             waits[4]);
+    repeat (40) @(negedge ring_clk);
+    for (int node = 1; node < 5; node++) begin
+      ring_read(node, PART_WAIT_COUNT, value, ok);
+      if (ok && value != waits[node])
+        fail($sformatf("partition %0d WAIT_COUNT went from %0d to %0d while idle", node - 1, waits[node], value));
+    end
+  endtask
+
+  // A muting case against the model, with DELAY_HOLD read after every frame and then cleared. A
+  // ring reset or a core reset may be placed in one frame, offset cycles after its last strobe.
+  // The core reset abandons the sequence.
+  task automatic run_hold_case(input string folder, input int ring_frame, input int core_frame, input int offset);
+    int reg_count;
+    int frames_start;
+    int last;
+    longint strobe_at;
+    logic [31:0] value;
+    bit ok;
+
+    load_case(folder, reg_count);
+    if (reg_count < 0)
+      return;
+    load_holds();
+    measure_frames = 1'b0;
+    scramble_idle = 1'b1;
+    frames_start = frames_received;
+    configure_case(reg_count);
+    set_deadline((case_words[2] * 6.0 + 40000.0 + frame_total * 4000.0) * period_ns + 400000.0);
+    start_sequence(int'(case_words[2]));
+
+    for (int frame = 0; frame < frame_total; frame++) begin
+      last = int'(frame_words[2*frame+1]);
+      wait_strobes(last + 1);
+      repeat (2) @(negedge clk);
+      strobe_at = strobe_cycle[last];
+
+      // the next shot records while this frame is beamformed
+      if (frame + 1 < frame_total) begin
+        while (cycle < strobe_at + 40)
+          @(negedge clk);
+        ring_read(0, TOP_STATUS, value, ok);
+        if (ok && (value[3:2] != 2'd2 || !value[1]))
+          fail($sformatf("STATUS %08h while frame %0d is beamformed, expected two halves in use and recording",
+                         value, frame));
+        ring_read(1, PART_STATUS, value, ok);
+        if (ok && value[1:0] != 2'b11)
+          fail($sformatf("partition 0 STATUS %08h while frame %0d is beamformed", value, frame));
+      end
+
+      if (frame == ring_frame || frame == core_frame) begin
+        while (cycle < strobe_at + offset)
+          @(negedge clk);
+        if (frames_received != frames_start + frame || word0_seen)
+          fail($sformatf("frame %0d complete before the reset at %0d cycles", frame, offset));
+      end
+      if (frame == ring_frame) begin
+        #1.5;
+        ring_rst_n = 1'b0;
+        #200.0;
+        ring_rst_n = 1'b1;
+        repeat (4) @(negedge ring_clk);
+      end
+      if (frame == core_frame) begin
+        $display("%s: core reset %0d cycles after the last strobe of frame %0d", folder, offset, frame);
+        closed_until = int'(frame_words[1]);
+        core_reset(1.5, 1'b1);
+        expect_holds(32'h0, "after a core reset in a muting frame");
+        repeat (3000) @(negedge clk);
+        expect_holds(32'h0, "3,000 cycles after a core reset in a muting frame");
+        return;
+      end
+
+      while (frames_received < frames_start + frame + 1)
+        @(negedge clk);
+      if (frame == ring_frame)
+        $display("%s: ring reset %0d cycles after the last strobe of frame %0d, whose word 0 came after %0d",
+                 folder, offset, frame, frame_span[frame]);
+      expect_holds(hold_words[frame], $sformatf("after frame %0d", frame));
+      if (frame + 1 < frame_total) begin
+        clear_holds();
+        expect_holds(32'h0, $sformatf("cleared after frame %0d", frame));
+        if (strobe_next > int'(frame_words[2*frame+3]))
+          fail($sformatf("DELAY_HOLD checks of frame %0d ran into the next frame", frame));
+      end
+    end
+
+    wait_strobes(int'(case_words[2]));
+    @(negedge clk);
+    strobe_mode = STROBE_OFF;
+    drain((30000.0 + frame_total * 4000.0) * period_ns);
+    hold_case_counters(frames_start);
+    for (int frame = 0; frame < frame_total; frame++)
+      $display("%s: word 0 of frame %0d %0d cycles after its last strobe", folder, frame, frame_span[frame]);
+  endtask
+
+  // writes of 0 and 1, then a ring reset and a core reset with the design idle
+  task automatic hold_register_checks();
+    logic [31:0] bits;
+    logic [31:0] data [1:4];
+    bits = hold_words[frame_total-1];
+    data = '{32'h0, 32'h0, 32'h0, 32'h0};
+    write_holds(data);
+    expect_holds(bits, "after writing 0");
+    data = '{32'h0000_000F, 32'h0000_005A, 32'hFFFF_FF02, 32'h0000_0080};
+    write_holds(data);
+    bits &= ~32'h8002_5A0F;
+    expect_holds(bits, "after writing 1 to some bits");
+    @(posedge ring_clk);
+    #5.0;
+    ring_rst_n = 1'b0;
+    #200.0;
+    ring_rst_n = 1'b1;
+    repeat (4) @(negedge ring_clk);
+    expect_holds(bits, "after a ring reset");
+    core_reset(2.5, 1'b0);
+    expect_holds(32'h0, "after a core reset");
+  endtask
+
+  function automatic real clk_edge_ns(input longint at);
+    return clk_rise_ns + (at - cycle) * clk_step_ns;
+  endfunction
+
+  function automatic real ring_edge_from(input real ns);
+    return ring_rise_ns + 50.0 * $ceil((ns - ring_rise_ns) / 50.0 - 1.0e-6);
+  endfunction
+
+  // Host clears of DELAY_HOLD swept over the mutes of partition 0 in line 0 of mute/sweep,
+  // one clear a frame. Channel c < 7 is muted at pixel c + 1, and channel 7 at pixel 127, where
+  // W of the others falls a second time. The clear is aimed at a time from the frame's last
+  // recorded strobe: coarse steps of one ring cycle until channel 0 reads clear, then steps
+  // below one clk period until channels 0 to 6 read clear, then beyond.
+  task automatic run_hold_sweep();
+    int reg_count;
+    int frames_start;
+    int last;
+    int state;
+    int after;
+    int best;
+    int slot;
+    longint base;
+    real target;
+    real edge_ns;
+    real send_ns;
+    real offset_ns;
+    real last_set_ns;
+    real sent [$];
+    logic [7:0] outcome [$];
+    logic [31:0] values [1:4];
+    bit ok;
+    bit found;
+
+    load_case("mute/sweep", reg_count);
+    if (reg_count < 0)
+      return;
+    load_holds();
+    measure_frames = 1'b0;
+    frames_start = frames_received;
+    configure_case(reg_count);
+    set_deadline((case_words[2] * 6.5 + 40000.0) * period_ns + 400000.0);
+    start_sequence(int'(case_words[2]));
+
+    state = 0;
+    after = 0;
+    found = 1'b0;
+    last_set_ns = 0.0;
+    target = 100.0;
+    for (int trial = 0; trial < frame_total; trial++) begin
+      last = int'(frame_words[2*trial+1]);
+
+      // stretch one gap of the window so that a ring edge falls at the target after its last strobe
+      wait_strobes(last - 38);
+      repeat (2) @(negedge clk);
+      if (strobe_next > last - 33) begin
+        fail($sformatf("sweep frame %0d planned too late", trial));
+        break;
+      end
+      base = strobe_cycle[last-40];
+      for (int strobe = last - 40; strobe < last; strobe++)
+        base += strobe_gap(strobe);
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
+
+      // write 1 to every bit of partition 0, sent on the chosen ring edge
+      while ($realtime < edge_ns - 30.0)
+        @(negedge ring_clk);
+      slot = ring_request(1, 1'b1, PART_DELAY_HOLD, 32'hFF, KIND_NORMAL);
+      ring_finish(slot, 200);
+      send_ns = slot_sent_ns[slot];
+      wait_strobes(last + 1);
+      repeat (2) @(negedge clk);
+      stretch_strobe = -1;
+      if (strobe_cycle[last] != base + best)
+        fail($sformatf("last strobe of sweep frame %0d in cycle %0d, expected %0d", trial, strobe_cycle[last],
+                       base + best));
+      if (send_ns < edge_ns - 0.01 || send_ns > edge_ns + 0.01)
+        fail($sformatf("clear of sweep frame %0d sent at %0.3f ns, planned for %0.3f ns", trial, send_ns, edge_ns));
+      offset_ns = send_ns - clk_edge_ns(strobe_cycle[last]);
+
+      // every mute of the frame has happened once its first IQ word is out
+      while (frames_received < frames_start + trial + 1)
+        @(negedge clk);
+      read_holds(values, ok);
+      if (!ok)
+        values = '{32'h0, 32'h0, 32'h0, 32'h0};
+      for (int node = 2; node < 5; node++)
+        if (values[node] != 0)
+          fail($sformatf("partition %0d DELAY_HOLD %08h in sweep frame %0d", node - 1, values[node], trial));
+      if (values[1][31:8] != 0)
+        fail($sformatf("partition 0 DELAY_HOLD %08h in sweep frame %0d", values[1], trial));
+      sent.push_back(offset_ns);
+      outcome.push_back(values[1][7:0]);
+
+      // next target
+      if (state == 0) begin
+        if (values[1][0]) begin
+          found = 1'b1;
+          last_set_ns = offset_ns;
+          target = offset_ns + 50.0;
+        end else if (!found) begin
+          target = offset_ns - 150.0;
+        end else begin
+          state = 1;
+          target = last_set_ns + 6.3;
+        end
+      end else if (state == 1) begin
+        if (values[1][6:0] == 0)
+          after++;
+        state = after >= 2 ? 2 : 1;
+        target = offset_ns + (state == 2 ? 100.0 : 6.3);
+      end else begin
+        target = offset_ns + 100.0;
+      end
+    end
+
+    wait_strobes(int'(case_words[2]));
+    @(negedge clk);
+    strobe_mode = STROBE_OFF;
+    drain(30000.0 * period_ns);
+    hold_case_counters(frames_start);
+    check_sweep(sent, outcome, state == 2);
+  endtask
+
+  task automatic check_sweep(input real sent [$], input logic [7:0] outcome [$], input bit complete);
+    int order [$];
+    real first_ns;
+    real last_ns;
+    int lowest [0:6];
+    int highest [0:6];
+
+    if (!complete)
+      fail($sformatf("sweep ended before channels 0 to 6 read clear twice, in %0d frames", sent.size()));
+
+    // outcomes in the order of the clear's send time
+    foreach (sent[index]) begin
+      int place;
+      place = 0;
+      while (place < order.size() && sent[order[place]] <= sent[index])
+        place++;
+      order.insert(place, index);
+    end
+    foreach (order[place])
+      $display("sweep: clear sent %0.2f ns after the last strobe, DELAY_HOLD %02h", sent[order[place]],
+               outcome[order[place]]);
+
+    // Each frame reads as a thermometer: a channel muted earlier than one that stayed set must
+    // read clear, and channel 7, muted last, must stay set.
+    foreach (outcome[index]) begin
+      if (!outcome[index][7])
+        fail($sformatf("clear sent %0.2f ns after the last strobe: bit 7 lost", sent[index]));
+      for (int channel = 1; channel < 7; channel++)
+        if (outcome[index][channel] == 1'b0 && outcome[index][channel-1] == 1'b1)
+          fail($sformatf("clear sent %0.2f ns after the last strobe: bit %0d clear but bit %0d set", sent[index],
+                         channel, channel - 1));
+    end
+
+    // Later clears may only lose bits, and each bit goes from set to clear between two clears
+    // sent less than one clk period apart.
+    for (int channel = 0; channel < 7; channel++) begin
+      lowest[channel] = -1;
+      highest[channel] = -1;
+      foreach (order[place]) begin
+        if (outcome[order[place]][channel])
+          highest[channel] = place;
+        else if (lowest[channel] < 0)
+          lowest[channel] = place;
+      end
+      if (lowest[channel] < 0 || highest[channel] < 0)
+        fail($sformatf("sweep does not reach both sides of the mute of channel %0d", channel));
+      else if (highest[channel] > lowest[channel])
+        fail($sformatf("bit %0d set after a clear sent at %0.2f ns but clear after one sent at %0.2f ns", channel,
+                       sent[order[highest[channel]]], sent[order[lowest[channel]]]));
+      else if (sent[order[lowest[channel]]] - sent[order[highest[channel]]] > clk_step_ns + 0.01)
+        fail($sformatf("bit %0d goes clear between clears %0.2f ns apart", channel,
+                       sent[order[lowest[channel]]] - sent[order[highest[channel]]]));
+    end
+
+    // every mute pixel sets its bit in a cycle of its own
+    for (int channel = 1; channel < 7; channel++) begin
+      bit seen;
+      seen = 1'b0;
+      foreach (outcome[index])
+        seen |= outcome[index][channel] && !outcome[index][channel-1];
+      if (!seen)
+        fail($sformatf("no clear separates the mutes of channels %0d and %0d", channel - 1, channel));
+    end
+
+    // no clk cycle left out from before the first mute to after the seventh
+    if (highest[0] >= 0 && lowest[6] >= 0) begin
+      first_ns = sent[order[highest[0]]];
+      last_ns = sent[order[lowest[6]]];
+      for (int place = highest[0]; place < lowest[6]; place++)
+        if (sent[order[place+1]] - sent[order[place]] > clk_step_ns + 0.01)
+          fail($sformatf("sweep leaves a gap of %0.2f ns at %0.2f ns", sent[order[place+1]] - sent[order[place]],
+                         sent[order[place]]));
+      $display("sweep: %0d clears, every clk cycle covered from %0.2f to %0.2f ns", sent.size(), first_ns, last_ns);
+    end
+  endtask
+
+  // the slowest muting frame, against the frame bound outside the geometry limits
+  task automatic run_hold_steep();
+    int reg_count;
+    int frames_start;
+    int lines;
+    longint bound;
+
+    load_case("mute/steep", reg_count);
+    if (reg_count < 0)
+      return;
+    load_holds();
+    measure_frames = 1'b0;
+    frames_start = frames_received;
+    frame_span[0] = -1;
+    configure_case(reg_count);
+    lines = shadow[1][PART_LINES][1:0] == 0 ? 8 : (shadow[1][PART_LINES][1:0] == 1 ? 16 : 32);
+    bound = 2100 + 3100 * lines;
+    set_deadline((case_words[2] * 6.0 + bound + 40000.0) * period_ns + 400000.0);
+    start_sequence(int'(case_words[2]));
+    wait_strobes(int'(case_words[2]));
+    @(negedge clk);
+    strobe_mode = STROBE_OFF;
+    drain((bound + 30000.0) * period_ns);
+    expect_holds(hold_words[0], "after the frame");
+    hold_case_counters(frames_start);
+
+    // from the last recorded strobe to word 0 of the frame, which covers the partitions' frame
+    if (frame_span[0] < 0)
+      fail("no frame to measure");
+    else begin
+      $display("FIGURE mute_frame_cycles %0d", frame_span[0]);
+      if (frame_span[0] > bound)
+        fail($sformatf("muting frame of %0d cycles, above the bound of %0d", frame_span[0], bound));
+    end
+  endtask
+
+  task automatic eco_limits();
+    expect_holds(32'h0, "after the frame of limits/steep");
+    core_reset(3.0, 1'b0);
+    run_hold_case("mute", -1, -1, 0);
+    hold_register_checks();
+  endtask
+
+  // A write to partition 0 has passed its node's request synchronizer when clk stops for a core
+  // reset. The node withdraws it, and the core side must not perform it once clk runs again.
+  task automatic withdrawn_write();
+    int slot;
+    logic [31:0] value;
+    bit ok;
+    @(negedge ring_clk);
+    slot = ring_request(1, 1'b1, PART_WEIGHT + 3, 32'h0000_00A5, KIND_ANY);
+    // the node raises its request four ring edges after the frame is sent
+    @(posedge ring_clk);
+    repeat (4) @(posedge ring_clk);
+    repeat (2) @(posedge clk);
+    held_clock_reset();
+    ring_wait(slot, 100);
+    if (slot_state[slot] != SLOT_ANSWERED) begin
+      fail("no answer to a write withdrawn by a core reset");
+      slot_state[slot] = SLOT_LOST;
+    end else if (!slot_error[slot]) begin
+      fail("write in the request synchronizer during a core reset answered without error");
+    end
+    ring_read(1, PART_WEIGHT + 3, value, ok);
+    if (ok && value != 32'd0)
+      fail($sformatf("partition 0 WEIGHT[3] %08h after a core reset withdrew its write", value));
+  endtask
+
+  // a ring reset in frame 0 and a core reset in frame 2, then a whole case
+  task automatic eco_resets();
+    expect_holds(32'h0, "after the frames of the resets case");
+    withdrawn_write();
+    core_reset(3.0, 1'b0);
+    run_hold_case("mute", 0, 2, 600);
+    run_hold_case("mute", -1, -1, 0);
+  endtask
+
   // watchdog
   initial begin
     forever begin
@@ -2001,7 +2487,10 @@
 
     case (test_name)
       "ring": run_ring();
-      "resets": run_resets();
+      "resets": begin
+        run_resets();
+        eco_resets();
+      end
       "drop": begin
         run_case("drop");
         core_reset(3.0, 1'b0);
@@ -2011,6 +2500,21 @@
         run_case("limits");
         core_reset(3.0, 1'b0);
         run_case("limits/steep");
+        eco_limits();
+      end
+      "far": begin
+        run_case("far");
+        expect_holds(32'h0, "after the far frame");
+        core_reset(3.0, 1'b0);
+        run_hold_sweep();
+      end
+      "stall": begin
+        run_case("stall");
+        expect_holds(32'h0, "after the stall frames");
+        core_reset(3.0, 1'b0);
+        run_hold_steep();
+        core_reset(3.0, 1'b0);
+        run_hold_case("mute/beyond", -1, -1, 0);
       end
       default: run_case(test_name);
     endcase

`timescale 1ns/1ps

module swb_tb;

  localparam int MAX_FRAMES = 128;
  localparam int MAX_STROBES = 1 << 17;
  localparam int MAX_REGS = 4096;
  localparam int SLOTS = 256;
  localparam int WORDS = 512;

  localparam logic [31:0] TOP_ID_VALUE = 32'h5357_4200;
  localparam logic [31:0] PART_ID_VALUE = 32'h5357_5000;

  localparam int TOP_ID = 'h000;
  localparam int TOP_CTRL = 'h001;
  localparam int TOP_STATUS = 'h002;
  localparam int TOP_PUSH_COUNT = 'h003;
  localparam int TOP_TRACK_COUNT = 'h004;
  localparam int TOP_TRACK_START = 'h005;
  localparam int TOP_TRACK_INTERVAL = 'h006;
  localparam int TOP_ACQ_DELAY = 'h007;
  localparam int TOP_ANGLE_COUNT = 'h008;
  localparam int TOP_DEMOD_SHIFT = 'h009;
  localparam int TOP_PUSH_START = 'h010;
  localparam int TOP_PUSH_LENGTH = 'h018;
  localparam int TOP_PUSH_FOCUS = 'h020;
  localparam int TOP_SHOT_DROP = 'h030;
  localparam int TOP_FRAME_DROP = 'h031;
  localparam int TOP_MARKER_ERROR = 'h032;
  localparam int TOP_FRAME_COUNT = 'h033;

  localparam int PART_ID = 'h000;
  localparam int PART_LINES = 'h001;
  localparam int PART_A0 = 'h002;
  localparam int PART_A_STEP = 'h003;
  localparam int PART_G_STEP = 'h004;
  localparam int PART_TX0 = 'h008;
  localparam int PART_TX_PIXEL = 'h00C;
  localparam int PART_TX_LINE = 'h010;
  localparam int PART_R0 = 'h020;
  localparam int PART_E0 = 'h028;
  localparam int PART_WEIGHT = 'h038;
  localparam int PART_STATUS = 'h040;
  localparam int PART_FRAME_COUNT = 'h041;
  localparam int PART_WAIT_COUNT = 'h042;

  // TRACK_COUNT at the top and G_STEP in a partition
  localparam int COMMON_ADDRESS = 'h004;

  localparam int SLOT_FREE = 0;
  localparam int SLOT_QUEUED = 1;
  localparam int SLOT_IN_RING = 2;
  localparam int SLOT_ANSWERED = 3;
  localparam int SLOT_LOST = 4;

  // how an answer is judged
  localparam int KIND_NORMAL = 0;
  localparam int KIND_ANY = 1;
  localparam int KIND_ERROR = 2;
  localparam int KIND_ABSENT = 3;
  localparam int KIND_PASS = 4;

  // partition 2 in the stall run
  localparam int STALLED_NODE = 3;

  localparam int STROBE_OFF = 0;
  localparam int STROBE_IDLE = 1;
  localparam int STROBE_COUNTED = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [447:0] smp_data = '0;
  logic tx_trig;
  logic tx_push;
  logic [3:0] tx_sel;
  logic rd_valid;
  logic rd_ready = 1'b1;
  logic [63:0] rd_data;
  logic rd_last;
  logic [15:0] rd_shot;
  logic [1:0] rd_angle;
  logic [47:0] ring_in = '0;
  logic [47:0] ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  swb dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .tx_trig(tx_trig),
    .tx_push(tx_push),
    .tx_sel(tx_sel),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .rd_shot(rd_shot),
    .rd_angle(rd_angle),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  real period_ns = 8.695;
  int unsigned random_seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  bit armed = 1'b0;
  real deadline_ns = 1.0e6;

  // clocks
  // clk_held stops clk low without moving its later edges
  bit clk_held = 1'b0;

  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      if (clk || !clk_held)
        clk = ~clk;
    end
  end

  initial begin
    #13.0;
    forever #25.0 ring_clk = ~ring_clk;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%0.3f ns: error: %s", $realtime, message);
    else if (errors == 41)
      $display("%0.3f ns: further errors not shown", $realtime);
  endfunction

  // xorshift, so that a simulator whose $urandom is not seeded still gets distinct values
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void set_deadline(input real ns);
    deadline_ns = $realtime + ns;
  endfunction

  // case files
  logic [31:0] case_words [0:15];
  logic [63:0] regs_words [0:MAX_REGS-1];
  logic [31:0] frame_words [0:2*MAX_FRAMES-1];
  logic [63:0] iq_words [0:MAX_FRAMES*WORDS-1];
  bit model_frames = 1'b0;
  int frame_total = 0;
  logic [31:0] case_seed = '0;
  int spacing_mode = 0;

  // register copies kept by the bench
  logic [31:0] shadow [0:4][0:511];

  function automatic logic [31:0] register_mask(input int node, input int address);
    if (node == 0) begin
      if (address == TOP_PUSH_COUNT) return 32'hF;
      if (address == TOP_TRACK_COUNT) return 32'hFFFF;
      if (address == TOP_TRACK_START || address == TOP_TRACK_INTERVAL) return 32'hF_FFFF;
      if (address == TOP_ACQ_DELAY) return 32'hFFF;
      if (address == TOP_ANGLE_COUNT) return 32'h7;
      if (address == TOP_DEMOD_SHIFT) return 32'hF;
      if (address >= TOP_PUSH_START && address < TOP_PUSH_START + 16) return 32'hF_FFFF;
      if (address >= TOP_PUSH_FOCUS && address < TOP_PUSH_FOCUS + 8) return 32'hF;
      return 32'h0;
    end
    if (address == PART_LINES) return 32'h3;
    if (address == PART_A0) return 32'hF_FFFF;
    if (address == PART_A_STEP) return 32'hFF;
    if (address == PART_G_STEP) return 32'hFF_FFFF;
    if (address >= PART_TX0 && address < PART_TX0 + 4) return 32'hF_FFFF;
    if (address >= PART_TX_PIXEL && address < PART_TX_PIXEL + 4) return 32'hFFF;
    if (address >= PART_TX_LINE && address < PART_TX_LINE + 4) return 32'hFFFF;
    if (address >= PART_R0 && address < PART_R0 + 8) return 32'h3FFF;
    if (address >= PART_E0 && address < PART_E0 + 16) return 32'hFF_FFFF;
    if (address >= PART_WEIGHT && address < PART_WEIGHT + 8) return 32'hFF;
    return 32'h0;
  endfunction

  function automatic void shadow_reset();
    for (int node = 0; node < 5; node++)
      for (int address = 0; address < 512; address++)
        shadow[node][address] = '0;
    shadow[0][TOP_ID] = TOP_ID_VALUE;
    shadow[0][TOP_ACQ_DELAY] = 32'd1;
    shadow[0][TOP_ANGLE_COUNT] = 32'd1;
    for (int node = 1; node < 5; node++)
      shadow[node][PART_ID] = PART_ID_VALUE;
  endfunction

  // rf stimulus
  function automatic logic [13:0] rf_sample(input logic [31:0] seed, input logic [31:0] strobe, input logic [31:0] channel);
    logic [31:0] x;
    x = seed + strobe * 32'h9E37_79B1 + channel * 32'h85EB_CA77;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[31:18];
  endfunction

  function automatic logic [447:0] rf_bus(input int strobe);
    logic [447:0] bus;
    for (int channel = 0; channel < 32; channel++)
      bus[14*channel +: 14] = rf_sample(case_seed, strobe, channel);
    return bus;
  endfunction

  function automatic int strobe_gap(input int strobe);
    logic [13:0] sample;
    sample = rf_sample(case_seed, strobe, 99);
    if (spacing_mode == 1)
      return sample[0] ? 5 : 6;
    return strobe % 4 == 3 ? 5 : 6;
  endfunction

  // clk domain state
  longint cycle = 0;
  real clk_rise_ns = 0.0;
  real clk_step_ns = 0.0;

  int strobe_mode = STROBE_OFF;
  int strobe_restart = 0;
  int strobe_restart_seen = 0;
  int strobe_total = 0;
  int strobe_next = 0;
  int strobe_wait = 0;
  int strobes_sampled = 0;
  int smp_number = -1;
  bit strobes_done = 1'b0;
  bit scramble_idle = 1'b1;
  longint strobe_cycle [0:MAX_STROBES-1];

  int ready_mode = 0;
  bit ready_hold = 1'b0;
  int hold_from = -1;
  int hold_to = -1;

  // scheduler model
  bit sched_running = 1'b0;
  int sched_push = 0;
  int sched_shot = 0;
  bit push_active = 1'b0;
  longint push_end = 0;
  int push_count = 0;
  longint push_start [0:7];
  longint push_length [0:7];
  logic [3:0] push_focus [0:7];
  longint track_count = 0;
  longint track_start = 0;
  longint track_interval = 0;
  int angle_count = 1;
  longint event_cycle = -1;
  bit event_trig = 1'b0;
  logic [3:0] event_sel = '0;
  int event_level = -1;
  bit expect_push = 1'b0;
  bit sel_known = 1'b0;
  logic [3:0] sel_value = '0;
  int triggers = 0;

  // read-out monitor
  int word_index = 0;
  bit word0_seen = 1'b0;
  bit shot_known = 1'b0;
  logic [15:0] frame_shot = '0;
  logic [1:0] frame_angle = '0;
  int frame_expected = -1;
  int last_expected = -1;
  int last_shot = -1;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  logic [63:0] prev_data = '0;
  bit prev_last = 1'b0;
  logic [15:0] prev_shot = '0;
  logic [1:0] prev_angle = '0;
  int frames_received = 0;
  int words_received = 0;
  int mismatches = 0;
  bit measure_frames = 1'b0;
  longint frame_cycles_max = -1;
  longint frame_span [0:MAX_FRAMES-1];
  bit readout_closed = 1'b0;
  int closed_until = -1;
  bit keep_frames = 1'b0;
  bit kept [0:1];
  int frame_kept = -1;

  function automatic void model_start();
    int value;
    value = shadow[0][TOP_PUSH_COUNT] & 'hF;
    push_count = value > 8 ? 8 : value;
    for (int p = 0; p < 8; p++) begin
      push_start[p] = shadow[0][TOP_PUSH_START + p] & 'hF_FFFF;
      push_length[p] = shadow[0][TOP_PUSH_LENGTH + p] & 'hF_FFFF;
      if (push_length[p] == 0)
        push_length[p] = 1;
      push_focus[p] = shadow[0][TOP_PUSH_FOCUS + p][3:0];
    end
    track_count = shadow[0][TOP_TRACK_COUNT] & 'hFFFF;
    track_start = shadow[0][TOP_TRACK_START] & 'hF_FFFF;
    track_interval = shadow[0][TOP_TRACK_INTERVAL] & 'hF_FFFF;
    value = shadow[0][TOP_ANGLE_COUNT] & 'h7;
    angle_count = value == 0 ? 1 : (value > 4 ? 4 : value);
    sched_push = 0;
    sched_shot = 0;
    push_active = 1'b0;
    sched_running = 1'b1;
    last_expected = -1;
    last_shot = -1;
  endfunction

  // decisions of one strobe, seen at the port two cycles later
  function automatic void model_strobe(input int strobe, input longint strobe_at);
    bit push_now;
    push_now = 1'b0;
    if (!sched_running)
      return;
    event_cycle = strobe_at + 2;
    event_trig = 1'b0;
    event_level = -1;
    if (sched_push < push_count && strobe >= push_start[sched_push]) begin
      push_now = 1'b1;
      event_trig = 1'b1;
      event_sel = push_focus[sched_push];
      event_level = 1;
      push_active = 1'b1;
      push_end = strobe + push_length[sched_push];
      sched_push++;
    end else if (push_active && strobe == push_end) begin
      push_active = 1'b0;
      event_level = 0;
    end
    if (!push_now && sched_push >= push_count && sched_shot < track_count &&
        strobe >= track_start + sched_shot * track_interval) begin
      event_trig = 1'b1;
      event_sel = 4'(sched_shot % angle_count);
      sched_shot++;
    end
  endfunction

  function automatic void transmit_reset();
    sched_running = 1'b0;
    event_cycle = -1;
    expect_push = 1'b0;
    push_active = 1'b0;
    sel_known = 1'b0;
  endfunction

  function automatic void monitor_transmit();
    bit trig_expected;
    if (!rst_n) begin
      if (tx_trig)
        fail("tx_trig high while the core is in reset");
      transmit_reset();
      return;
    end
    trig_expected = 1'b0;
    if (event_cycle == cycle) begin
      trig_expected = event_trig;
      if (event_level >= 0)
        expect_push = event_level[0];
    end
    if (tx_trig !== trig_expected)
      fail($sformatf("tx_trig %0b, expected %0b (cycle %0d)", tx_trig, trig_expected, cycle));
    if (tx_push !== expect_push)
      fail($sformatf("tx_push %0b, expected %0b (cycle %0d)", tx_push, expect_push, cycle));
    if (trig_expected) begin
      triggers++;
      if (tx_sel !== event_sel)
        fail($sformatf("tx_sel %0d on trigger, expected %0d", tx_sel, event_sel));
      sel_known = 1'b1;
      sel_value = event_sel;
    end else if (sel_known && tx_sel !== sel_value) begin
      fail($sformatf("tx_sel changed to %0d without a trigger", tx_sel));
      sel_value = tx_sel;
    end
  endfunction

  function automatic void readout_reset();
    word_index = 0;
    word0_seen = 1'b0;
    shot_known = 1'b0;
    frame_expected = -1;
    frame_kept = -1;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
  endfunction

  function automatic void frame_begin();
    int found;
    frame_kept = -1;
    frame_expected = -1;
    if (model_frames) begin
      found = -1;
      for (int e = 0; e < frame_total; e++)
        if (frame_words[2*e][15:0] == rd_shot)
          found = e;
      if (found < 0) begin
        fail($sformatf("frame for shot %0d, which was not recorded", rd_shot));
        return;
      end
      if (found <= last_expected)
        fail($sformatf("frame for shot %0d arrived after shot %0d", rd_shot, frame_words[2*last_expected][15:0]));
      if (rd_angle != frame_words[2*found][17:16])
        fail($sformatf("frame for shot %0d has angle %0d, expected %0d", rd_shot, rd_angle, frame_words[2*found][17:16]));
      frame_expected = found;
      last_expected = found;
      frame_span[found] = cycle - strobe_cycle[frame_words[2*found+1]];
      if (measure_frames && frame_span[found] > frame_cycles_max)
        frame_cycles_max = frame_span[found];
    end else begin
      if (int'(rd_shot) <= last_shot)
        fail($sformatf("frame for shot %0d arrived after shot %0d", rd_shot, last_shot));
      if (int'(rd_angle) != int'(rd_shot) % angle_count)
        fail($sformatf("frame for shot %0d has angle %0d with %0d angles", rd_shot, rd_angle, angle_count));
      last_shot = rd_shot;

      // the first frame of each shot number is kept, later ones with the same settings must equal it
      if (keep_frames && rd_shot < 2) begin
        if (kept[rd_shot])
          frame_expected = rd_shot;
        else
          frame_kept = rd_shot;
      end
    end
  endfunction

  function automatic void monitor_readout();
    if (!rst_n) begin
      if (rd_valid)
        fail("rd_valid high while the core is in reset");
      readout_reset();
      return;
    end

    // nothing of a frame that a core reset interrupted may reach the port
    if (readout_closed && rd_valid) begin
      fail($sformatf("read-out word (shot %0d) after a core reset, before any new frame could be complete", rd_shot));
      readout_closed = 1'b0;
    end

    // valid and ready rule
    if (prev_valid && !prev_ready) begin
      if (!rd_valid)
        fail($sformatf("rd_valid fell before word %0d was taken", word_index));
      else if (rd_data !== prev_data || rd_last !== prev_last || rd_shot !== prev_shot || rd_angle !== prev_angle)
        fail($sformatf("word %0d changed while held", word_index));
    end

    // frame tag
    if (rd_valid && word_index == 0 && !word0_seen) begin
      word0_seen = 1'b1;
      shot_known = 1'b1;
      frame_shot = rd_shot;
      frame_angle = rd_angle;
      frame_begin();
    end else if (shot_known && (rd_shot !== frame_shot || rd_angle !== frame_angle)) begin
      fail($sformatf("rd_shot/rd_angle changed to %0d/%0d within a frame", rd_shot, rd_angle));
      frame_shot = rd_shot;
      frame_angle = rd_angle;
    end

    // transfer
    if (rd_valid && rd_ready) begin
      if (rd_last !== (word_index == WORDS - 1))
        fail($sformatf("rd_last %0b on word %0d", rd_last, word_index));
      if (frame_expected >= 0 && rd_data !== iq_words[frame_expected*WORDS + word_index]) begin
        mismatches++;
        if (mismatches <= 8)
          $display("mismatch frame %0d (shot %0d) word %0d expected %016h got %016h",
                   frame_expected, frame_shot, word_index, iq_words[frame_expected*WORDS + word_index], rd_data);
        if (mismatches == 1)
          fail(model_frames ? "read-out data differs from the model" :
                              "read-out data differs from the first frame of that shot");
      end
      if (frame_kept >= 0)
        iq_words[frame_kept*WORDS + word_index] = rd_data;
      words_received++;
      word_index++;
      if (word_index == WORDS) begin
        if (frame_kept >= 0)
          kept[frame_kept] = 1'b1;
        frames_received++;
        word_index = 0;
        word0_seen = 1'b0;
      end
    end

    prev_valid = rd_valid;
    prev_ready = rd_ready;
    prev_data = rd_data;
    prev_last = rd_last;
    prev_shot = rd_shot;
    prev_angle = rd_angle;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if ($realtime - clk_rise_ns < 1.5 * period_ns)
      clk_step_ns = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;

    // sampled strobe
    if (smp_valid) begin
      strobes_sampled++;
      if (smp_number >= 0 && smp_number < MAX_STROBES) begin
        strobe_cycle[smp_number] = cycle;
        if (rst_n)
          model_strobe(smp_number, cycle);
        if (sched_running && smp_number == closed_until)
          readout_closed = 1'b0;
      end
    end

    if (armed) begin
      monitor_transmit();
      monitor_readout();
    end

    // strobe driver
    if (strobe_restart != strobe_restart_seen) begin
      strobe_restart_seen = strobe_restart;
      strobe_next = 0;
      strobe_wait = 0;
      strobes_done = 1'b0;
    end
    if (strobe_mode != STROBE_OFF && !(strobe_mode == STROBE_COUNTED && strobes_done) && strobe_wait == 0) begin
      if (strobe_mode == STROBE_COUNTED) begin
        smp_valid <= 1'b1;
        smp_data <= rf_bus(strobe_next);
        smp_number <= strobe_next;
        if (ready_mode == 1 && strobe_next == hold_from)
          ready_hold = 1'b1;
        if (ready_mode == 1 && strobe_next == hold_to)
          ready_hold = 1'b0;
        strobe_wait = strobe_gap(strobe_next) - 1;
        strobe_next++;
        if (strobe_next >= strobe_total) begin
          strobes_done = 1'b1;
          ready_hold = 1'b0;
        end
      end else begin
        smp_valid <= 1'b1;
        smp_data <= rf_bus(0);
        smp_number <= -1;
        strobe_wait = strobe_gap(0) - 1;
      end
    end else begin
      smp_valid <= 1'b0;
      smp_number <= -1;
      if (scramble_idle)
        smp_data <= ~smp_data;
      if (strobe_wait > 0)
        strobe_wait--;
    end

    // read-out ready
    case (ready_mode)
      1: rd_ready <= !ready_hold;
      2: rd_ready <= cycle % 3 == 0;
      default: rd_ready <= 1'b1;
    endcase
  end

  // ring transactions
  int slot_state [0:SLOTS-1];
  int slot_kind [0:SLOTS-1];
  int slot_node [0:SLOTS-1];
  bit slot_write [0:SLOTS-1];
  int slot_address [0:SLOTS-1];
  logic [31:0] slot_data [0:SLOTS-1];
  logic [47:0] slot_frame [0:SLOTS-1];
  logic [47:0] slot_expect [0:SLOTS-1];
  longint slot_order [0:SLOTS-1];
  bit slot_error [0:SLOTS-1];
  logic [31:0] slot_answer [0:SLOTS-1];
  bit slot_maybe_lost [0:SLOTS-1];
  bit slot_discarded [0:SLOTS-1];
  real slot_sent_ns [0:SLOTS-1];
  real slot_answer_ns [0:SLOTS-1];
  int slot_queue [$];
  int slot_next = 0;
  longint ring_order = 0;
  int ring_accesses = 0;
  int ring_in_slot = -1;
  int ring_release_edges = 0;
  real rst_rise_ns = -1.0e9;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++)
      slot_state[slot] = SLOT_FREE;
  end

  always @(posedge rst_n)
    rst_rise_ns = $realtime;

  // core reset explains an error answer
  function automatic bit core_reset_near(input int slot);
    return !rst_n || rst_rise_ns >= slot_sent_ns[slot] - 150.0;
  endfunction

  function automatic void collect(input logic [47:0] frame);
    int match;
    int node;
    if (!frame[47]) begin
      if (frame != '0)
        fail($sformatf("empty ring slot %012h has bits set", frame));
      return;
    end

    // frames that no node may answer
    match = -1;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_state[slot] == SLOT_IN_RING && (slot_kind[slot] == KIND_ABSENT || slot_kind[slot] == KIND_PASS) &&
          slot_expect[slot] == frame && (match < 0 || slot_order[slot] < slot_order[match]))
        match = slot;
    if (match >= 0) begin
      slot_state[match] = SLOT_ANSWERED;
      slot_answer_ns[match] = $realtime;
      if ($rtoi(($realtime - slot_sent_ns[match]) / 50.0 + 0.5) != 12)
        fail($sformatf("frame %012h took %0.0f ns through the ring", frame, $realtime - slot_sent_ns[match]));
      return;
    end
    if (!frame[45]) begin
      fail($sformatf("unexpected frame %012h at ring_out", frame));
      return;
    end
    if (frame[43:41] > 3'd4) begin
      fail($sformatf("answer %012h names no node", frame));
      return;
    end

    // an error answer carries its request's data, which tells apart two requests for one register
    node = 4 - int'(frame[43:41]);
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_state[slot] == SLOT_IN_RING && slot_kind[slot] != KIND_ABSENT && slot_kind[slot] != KIND_PASS &&
          slot_node[slot] == node && slot_address[slot] == int'(frame[40:32]) && slot_write[slot] == frame[46]) begin
        if (match < 0)
          match = slot;
        else if (frame[44] && (slot_data[slot] == frame[31:0]) != (slot_data[match] == frame[31:0]))
          match = slot_data[slot] == frame[31:0] ? slot : match;
        else if (slot_order[slot] < slot_order[match])
          match = slot;
      end
    if (match < 0) begin
      fail($sformatf("answer %012h from node %0d matches no request", frame, node));
      return;
    end

    slot_state[match] = SLOT_ANSWERED;
    slot_error[match] = frame[44];
    slot_answer[match] = frame[31:0];
    slot_answer_ns[match] = $realtime;
    if (slot_discarded[match])
      fail($sformatf("answer %012h came back after a ring reset", frame));
    if (frame[44]) begin
      if (frame[31:0] != slot_data[match])
        fail($sformatf("error answer %012h does not carry the request data %08h", frame, slot_data[match]));
      if (slot_kind[match] == KIND_NORMAL && !core_reset_near(match))
        fail($sformatf("error answer %012h to node %0d address %03h", frame, node, slot_address[match]));
    end else begin
      if (slot_kind[match] == KIND_ERROR)
        fail($sformatf("answer %012h from node %0d, expected an error", frame, node));
      if (slot_write[match] && frame[31:0] != slot_data[match])
        fail($sformatf("write answer %012h does not carry the written data %08h", frame, slot_data[match]));
    end
  endfunction

  always @(posedge ring_clk) begin
    bit in_reset;
    in_reset = !ring_rst_n || (!test_mode && ring_release_edges < 2);

    // frame on ring_in taken by this edge
    if (ring_in_slot >= 0) begin
      if (in_reset)
        slot_maybe_lost[ring_in_slot] = 1'b1;
      ring_in_slot = -1;
    end

    if (!ring_rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot_state[slot] == SLOT_IN_RING) begin
          slot_discarded[slot] = 1'b1;
          slot_maybe_lost[slot] = 1'b1;
        end
      if (armed && ring_out != '0)
        fail($sformatf("ring_out %012h during ring reset", ring_out));
    end else if (armed) begin
      collect(ring_out);
    end

    // sender
    if (slot_queue.size() > 0) begin
      ring_in_slot = slot_queue.pop_front();
      ring_in <= slot_frame[ring_in_slot];
      slot_state[ring_in_slot] = SLOT_IN_RING;
      slot_sent_ns[ring_in_slot] = $realtime;
    end else begin
      ring_in <= '0;
    end

    ring_release_edges = !ring_rst_n ? 0 : (ring_release_edges < 8 ? ring_release_edges + 1 : 8);
  end

  function automatic int slot_allocate();
    for (int tries = 0; tries < SLOTS; tries++) begin
      int slot;
      slot = slot_next;
      slot_next = (slot_next + 1) % SLOTS;
      if (slot_state[slot] == SLOT_FREE || slot_state[slot] == SLOT_ANSWERED || slot_state[slot] == SLOT_LOST)
        return slot;
    end
    fail("too many ring requests outstanding");
    return 0;
  endfunction

  function automatic logic [47:0] ring_frame(input bit write, input bit done, input bit error, input int hop,
                                             input int address, input logic [31:0] data);
    return {1'b1, write, done, error, 3'(hop), 9'(address), data};
  endfunction

  // queue one frame, sent at the next rising ring_clk edge
  function automatic int ring_queue(input int node, input logic [47:0] frame, input int kind, input logic [47:0] expected);
    int slot;
    slot = slot_allocate();
    slot_state[slot] = SLOT_QUEUED;
    slot_kind[slot] = kind;
    slot_node[slot] = node;
    slot_write[slot] = frame[46];
    slot_address[slot] = int'(frame[40:32]);
    slot_data[slot] = frame[31:0];
    slot_frame[slot] = frame;
    slot_expect[slot] = expected;
    slot_order[slot] = ring_order++;
    slot_error[slot] = 1'b0;
    slot_answer[slot] = '0;
    slot_maybe_lost[slot] = 1'b0;
    slot_discarded[slot] = 1'b0;
    slot_queue.push_back(slot);
    ring_accesses++;
    return slot;
  endfunction

  function automatic int ring_request(input int node, input bit write, input int address, input logic [31:0] data,
                                      input int kind);
    return ring_queue(node, ring_frame(write, 1'b0, 1'b0, node, address, data), kind, '0);
  endfunction

  task automatic ring_wait(input int slot, input int ring_cycles);
    for (int count = 0; count < ring_cycles && slot_state[slot] != SLOT_ANSWERED; count++)
      @(negedge ring_clk);
  endtask

  // a request that must be answered
  task automatic ring_finish(input int slot, input int ring_cycles);
    ring_wait(slot, ring_cycles);
    if (slot_state[slot] != SLOT_ANSWERED) begin
      fail($sformatf("no answer from node %0d to %s of address %03h", slot_node[slot],
                     slot_write[slot] ? "a write" : "a read", slot_address[slot]));
      slot_state[slot] = SLOT_LOST;
    end
  endtask

  task automatic ring_read(input int node, input int address, output logic [31:0] value, output bit ok);
    int slot;
    @(negedge ring_clk);
    slot = ring_request(node, 1'b0, address, 32'hDEAD_0000 | 32'(address), KIND_NORMAL);
    ring_finish(slot, 200);
    ok = slot_state[slot] == SLOT_ANSWERED && !slot_error[slot];
    value = slot_answer[slot];
  endtask

  task automatic ring_write(input int node, input int address, input logic [31:0] data);
    int slot;
    @(negedge ring_clk);
    slot = ring_request(node, 1'b1, address, data, KIND_NORMAL);
    ring_finish(slot, 200);
    if (slot_state[slot] == SLOT_ANSWERED && !slot_error[slot])
      shadow[node][address] = data & register_mask(node, address);
  endtask

  task automatic expect_register(input int node, input int address, input logic [31:0] expected);
    logic [31:0] value;
    bit ok;
    ring_read(node, address, value, ok);
    if (ok && value != expected)
      fail($sformatf("node %0d address %03h reads %08h, expected %08h", node, address, value, expected));
  endtask

  // writes keep their order within a node, with one request a node in flight
  task automatic write_list(input int count);
    int last [0:4];
    int slots [$];
    for (int node = 0; node < 5; node++)
      last[node] = -1;
    for (int index = 0; index < count; index++) begin
      int node;
      int address;
      node = int'(regs_words[index][51:48]);
      address = int'(regs_words[index][40:32]);
      if (node > 4) begin
        fail($sformatf("register list entry %0d names node %0d", index, node));
        continue;
      end
      if (last[node] >= 0)
        ring_finish(last[node], 200);
      @(negedge ring_clk);
      last[node] = ring_request(node, 1'b1, address, regs_words[index][31:0], KIND_NORMAL);
      slots.push_back(last[node]);
    end
    for (int node = 0; node < 5; node++)
      if (last[node] >= 0)
        ring_finish(last[node], 200);
    foreach (slots[index]) begin
      int slot;
      slot = slots[index];
      if (slot_state[slot] == SLOT_ANSWERED && !slot_error[slot])
        shadow[slot_node[slot]][slot_address[slot]] = slot_data[slot] & register_mask(slot_node[slot], slot_address[slot]);
    end
  endtask

  // strobes and sequence control
  task automatic strobes_off();
    @(negedge clk);
    strobe_mode = STROBE_OFF;
    repeat (8) @(negedge clk);
  endtask

  task automatic strobes_idle();
    @(negedge clk);
    strobe_mode = STROBE_IDLE;
  endtask

  task automatic strobes_counted(input int total);
    @(negedge clk);
    strobe_total = total;
    strobe_restart++;
    strobe_mode = STROBE_COUNTED;
    @(negedge clk);
  endtask

  task automatic wait_strobes(input int count);
    while (strobe_next < count && !(strobe_mode == STROBE_COUNTED && strobes_done))
      @(negedge clk);
  endtask

  task automatic start_sequence(input int total);
    int slot;
    strobes_off();
    @(negedge ring_clk);
    slot = ring_request(0, 1'b1, TOP_CTRL, 32'd1, KIND_NORMAL);
    ring_finish(slot, 200);
    @(negedge clk);
    model_start();
    strobes_counted(total);
  endtask

  task automatic stop_sequence();
    int slot;
    int resume;
    resume = strobe_mode;
    strobes_off();
    @(negedge ring_clk);
    slot = ring_request(0, 1'b1, TOP_CTRL, 32'd2, KIND_NORMAL);
    ring_finish(slot, 200);
    @(negedge clk);
    sched_running = 1'b0;
    if (resume != STROBE_OFF) begin
      @(negedge clk);
      strobe_mode = resume == STROBE_COUNTED ? STROBE_IDLE : resume;
    end
  endtask

  function automatic bit readout_idle();
    return !rd_valid && word_index == 0;
  endfunction

  // wait until no frame is recorded, beamformed or buffered
  task automatic drain(input real limit_ns);
    int quiet;
    real until_ns;
    logic [31:0] status;
    bit ok;
    quiet = 0;
    until_ns = $realtime + limit_ns;
    while (quiet < 2 && $realtime < until_ns) begin
      ring_read(0, TOP_STATUS, status, ok);
      if (ok && status[3:2] == 2'b11)
        fail($sformatf("STATUS %08h shows three frame buffer halves in use", status));
      if (ok && status[5:1] == 0 && readout_idle())
        quiet++;
      else
        quiet = 0;
      repeat (20) @(negedge ring_clk);
    end
    if (quiet < 2)
      fail($sformatf("design still busy after %0.0f ns (STATUS %08h)", limit_ns, status));
  endtask

  string case_folder = "";

  function automatic string file_name(input string name);
    return {"tests/cases/", case_folder, "/", name};
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // model runs
  task automatic load_case(input string folder, output int reg_count);
    reg_count = -1;
    case_folder = folder;
    if (!file_exists(file_name("case.hex")) || !file_exists(file_name("regs.hex")) ||
        !file_exists(file_name("frames.hex")) || !file_exists(file_name("iq.hex"))) begin
      fail($sformatf("case files of %s are missing", folder));
      return;
    end
    for (int index = 0; index < MAX_REGS; index++)
      regs_words[index] = '1;
    $readmemh(file_name("case.hex"), case_words);
    $readmemh(file_name("regs.hex"), regs_words);
    $readmemh(file_name("frames.hex"), frame_words);
    $readmemh(file_name("iq.hex"), iq_words);
    if (case_words[3] > MAX_FRAMES || case_words[2] > MAX_STROBES) begin
      fail("case is larger than the bench can hold");
      return;
    end
    reg_count = 0;
    while (reg_count < MAX_REGS && !regs_words[reg_count][63])
      reg_count++;
    case_seed = case_words[0];
    spacing_mode = int'(case_words[1]);
    frame_total = int'(case_words[3]);
    ready_mode = int'(case_words[4]);
    hold_from = int'(case_words[5]);
    hold_to = int'(case_words[6]);
    model_frames = 1'b1;
  endtask

  // configure while strobes run with S taken as 0
  task automatic configure_case(input int reg_count);
    set_deadline(reg_count * 2000.0 + 50000.0);
    strobes_idle();
    write_list(reg_count);
  endtask

  task automatic run_case(input string folder);
    int reg_count;
    int frames_start;
    int arrived;
    logic [31:0] value;
    logic [31:0] shot_drop;
    logic [31:0] frame_drop;
    logic [31:0] waits [1:4];
    logic [31:0] wait_max;
    bit ok;
    int bound;

    load_case(folder, reg_count);
    if (reg_count < 0)
      return;
    measure_frames = test_name == "workload" || test_name == "conflict" || test_name == "far" || test_name == "stall";
    scramble_idle = test_name != "workload";
    frame_cycles_max = -1;
    frames_start = frames_received;
    configure_case(reg_count);

    set_deadline((case_words[2] * 6.0 + 30000.0 + frame_total * 2000.0) * period_ns + 200000.0);
    start_sequence(int'(case_words[2]));
    wait_strobes(int'(case_words[2]));
    @(negedge clk);
    strobe_mode = STROBE_OFF;
    drain((30000.0 + frame_total * 2000.0) * period_ns);
    arrived = frames_received - frames_start;

    // counters
    ring_read(0, TOP_SHOT_DROP, shot_drop, ok);
    if (ok && shot_drop != case_words[7])
      fail($sformatf("SHOT_DROP %0d, expected %0d", shot_drop, case_words[7]));
    ring_read(0, TOP_FRAME_DROP, frame_drop, ok);
    if (case_words[8] == 32'hFFFF_FFFF) begin
      if (ok && arrived + int'(frame_drop) != frame_total)
        fail($sformatf("%0d frames received and FRAME_DROP %0d, expected %0d together", arrived,
                       frame_drop, frame_total));
    end else begin
      if (ok && frame_drop != case_words[8])
        fail($sformatf("FRAME_DROP %0d, expected %0d", frame_drop, case_words[8]));
      if (arrived != frame_total - int'(case_words[8]))
        fail($sformatf("%0d frames received, expected %0d", arrived, frame_total - int'(case_words[8])));
    end
    expect_register(0, TOP_FRAME_COUNT, 32'(arrived));
    expect_register(0, TOP_MARKER_ERROR, 32'd0);
    wait_max = 0;
    for (int node = 1; node < 5; node++) begin
      expect_register(node, PART_FRAME_COUNT, 32'(frame_total));
      // the count covers part of the last frame, which lies between its last strobe and its read-out
      ring_read(node, PART_WAIT_COUNT, value, ok);
      waits[node] = ok ? value : 0;
      if (waits[node] > wait_max)
        wait_max = waits[node];
      if (ok && measure_frames && value > frame_cycles_max)
        fail($sformatf("partition %0d WAIT_COUNT %0d, more cycles than the frame took", node - 1, value));
      ring_read(node, PART_STATUS, value, ok);
      if (ok && value[2:0] != 0)
        fail($sformatf("partition %0d STATUS %08h at the end", node - 1, value));
    end

    // no pixel is due in an idle partition, so its WAIT_COUNT holds
    repeat (40) @(negedge ring_clk);
    for (int node = 1; node < 5; node++) begin
      ring_read(node, PART_WAIT_COUNT, value, ok);
      if (ok && value != waits[node])
        fail($sformatf("partition %0d WAIT_COUNT went from %0d to %0d while idle", node - 1, waits[node], value));
    end

    // with 8 lanes, the plan's frame time of 1,024 + 10 L + 40 cycles with a tenth added
    if (case_words[9] == 4) begin
      bound = 3200;
    end else begin
      bound = shadow[1][PART_LINES][1:0] == 0 ? 8 : (shadow[1][PART_LINES][1:0] == 1 ? 16 : 32);
      bound = (1024 + 10 * bound + 40) * 11 / 10;
    end

    // A stalled partition waits on its banks far longer than 10 cycles a line, so its own
    // WAIT_COUNT stands in for the line starts. The others must not add to it.
    if (test_name == "stall") begin
      $display("WAIT_COUNT of partitions 0 to 3: %0d %0d %0d %0d", waits[1], waits[2], waits[3], waits[4]);
      for (int node = 1; node < 5; node++)
        if (node != STALLED_NODE && waits[STALLED_NODE] < waits[node] + 256)
          fail($sformatf("partition %0d does not stall: WAIT_COUNT %0d against %0d of partition %0d",
                         STALLED_NODE - 1, waits[STALLED_NODE], waits[node], node - 1));
      bound = (1024 + int'(wait_max) + 40) * 11 / 10;
    end

    if (measure_frames) begin
      if (frame_cycles_max < 0)
        fail("no frame to measure");
      else begin
        $display("FIGURE frame_cycles %0d", frame_cycles_max);
        if (frame_cycles_max > bound)
          fail($sformatf("frame_cycles %0d above the bound of %0d", frame_cycles_max, bound));
      end
    end
  endtask

  // core reset of the minimum length, four ring periods
  task automatic core_reset(input real phase_ns, input bit close);
    logic [31:0] value;
    @(negedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    readout_closed = close;
    shadow_reset();
    #200.0;
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    read_after_reset(0, TOP_ID, value);
  endtask

  // Core reset with test_mode high and clk stopped, so that only the asynchronous clear acts on
  // the core. test_mode is changed only while rst_n and the synchronizer outputs are high.
  task automatic held_clock_reset();
    logic [31:0] value;
    @(negedge clk);
    clk_held = 1'b1;
    test_mode = 1'b1;
    #1.0;
    rst_n = 1'b0;
    readout_closed = 1'b1;
    shadow_reset();
    transmit_reset();
    readout_reset();
    #200.0;
    rst_n = 1'b1;
    #(period_ns);
    clk_held = 1'b0;
    repeat (4) @(negedge ring_clk);
    test_mode = 1'b0;
    read_after_reset(0, TOP_ID, value);
  endtask

  // register ring run
  int subset_nodes [$];
  int subset_addresses [$];
  int full_nodes [$];
  int full_addresses [$];

  // reads every listed register, one request a node in flight
  task automatic check_registers(input bit full);
    int slots [0:4];
    int index [0:4];
    int count;
    bit more;
    count = full ? full_nodes.size() : subset_nodes.size();
    for (int node = 0; node < 5; node++)
      index[node] = 0;
    more = 1'b1;
    while (more) begin
      more = 1'b0;
      @(negedge ring_clk);
      for (int node = 0; node < 5; node++) begin
        slots[node] = -1;
        while (index[node] < count && (full ? full_nodes[index[node]] : subset_nodes[index[node]]) != node)
          index[node]++;
        if (index[node] < count) begin
          slots[node] = ring_request(node, 1'b0, full ? full_addresses[index[node]] : subset_addresses[index[node]],
                                     32'hDEAD_0000, KIND_NORMAL);
          index[node]++;
          more = 1'b1;
        end
      end
      for (int node = 0; node < 5; node++)
        if (slots[node] >= 0) begin
          int slot;
          slot = slots[node];
          ring_finish(slot, 200);
          if (slot_state[slot] == SLOT_ANSWERED && !slot_error[slot] &&
              slot_answer[slot] != shadow[node][slot_address[slot]])
            fail($sformatf("node %0d address %03h reads %08h, expected %08h", node, slot_address[slot],
                           slot_answer[slot], shadow[node][slot_address[slot]]));
        end
    end
  endtask

  function automatic logic [31:0] fresh_value(input int node, input int address);
    logic [31:0] value;
    logic [31:0] mask;
    mask = register_mask(node, address);
    value = next_random();
    while ((value & mask) == shadow[node][address] || (value & mask) == 0)
      value = next_random();
    return value;
  endfunction

  task automatic run_ring();
    int slots [$];
    int slot;
    logic [31:0] values [0:4];
    int count;

    set_deadline(2.0e6);

    // identity of every node, all in flight together
    @(negedge ring_clk);
    for (int node = 0; node < 5; node++)
      slots.push_back(ring_request(node, 1'b0, TOP_ID, 32'h0, KIND_NORMAL));
    foreach (slots[index]) begin
      ring_finish(slots[index], 200);
      if (slot_answer[slots[index]] != (index == 0 ? TOP_ID_VALUE : PART_ID_VALUE))
        fail($sformatf("node %0d ID %08h", index, slot_answer[slots[index]]));
    end
    slots.delete();

    // every address of the maps and a few beyond, at reset values
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 'h48; address++) begin
        full_nodes.push_back(node);
        full_addresses.push_back(address);
      end
      full_nodes.push_back(node);
      full_addresses.push_back('h1FF);
    end
    check_registers(1'b1);

    // registers at shared addresses tell the nodes apart
    subset_nodes = '{0, 0, 0, 0};
    subset_addresses = '{TOP_TRACK_COUNT, TOP_TRACK_START, TOP_DEMOD_SHIFT, TOP_PUSH_START};
    for (int node = 1; node < 5; node++) begin
      subset_nodes.push_back(node);
      subset_addresses.push_back(PART_A0);
      subset_nodes.push_back(node);
      subset_addresses.push_back(PART_G_STEP);
      subset_nodes.push_back(node);
      subset_addresses.push_back(PART_TX0 + 1);
      subset_nodes.push_back(node);
      subset_addresses.push_back(PART_WEIGHT + 7);
      subset_nodes.push_back(node);
      subset_addresses.push_back(PART_TX_LINE);
    end

    // each node written in turn, every node read back
    for (int node = 0; node < 5; node++) begin
      foreach (subset_nodes[index])
        if (subset_nodes[index] == node)
          ring_write(node, subset_addresses[index], fresh_value(node, subset_addresses[index]));
      check_registers(1'b0);
    end

    // every writable register of every node, with random data and then its complement
    count = 0;
    foreach (full_nodes[index])
      if (register_mask(full_nodes[index], full_addresses[index]) != 0)
        regs_words[count++] = {12'h0, 4'(full_nodes[index]), 7'h0, 9'(full_addresses[index]),
                               fresh_value(full_nodes[index], full_addresses[index])};
    write_list(count);
    check_registers(1'b1);
    for (int index = 0; index < count; index++)
      regs_words[index][31:0] = ~regs_words[index][31:0];
    write_list(count);
    check_registers(1'b1);

    // unused bits, read-only and unmapped addresses
    ring_write(0, TOP_TRACK_START, 32'hFFFF_FFFF);
    ring_write(2, PART_A0, 32'hFFFF_FFFF);
    ring_write(3, PART_WEIGHT + 7, 32'hFFFF_FFFF);
    for (int node = 0; node < 5; node++) begin
      ring_write(node, 'h000, 32'h0);
      ring_write(node, node == 0 ? 'h00A : 'h005, 32'hFFFF_FFFF);
      ring_write(node, 'h1FF, 32'hFFFF_FFFF);
      expect_register(node, 'h000, node == 0 ? TOP_ID_VALUE : PART_ID_VALUE);
      expect_register(node, node == 0 ? 'h00A : 'h005, 32'h0);
      expect_register(node, 'h1FF, 32'h0);
    end
    expect_register(0, TOP_CTRL, 32'h0);
    expect_register(0, TOP_TRACK_START, 32'h000F_FFFF);
    expect_register(2, PART_A0, 32'h000F_FFFF);
    expect_register(3, PART_WEIGHT + 7, 32'h0000_00FF);
    check_registers(1'b0);

    // one write to every node back to back
    @(negedge ring_clk);
    for (int node = 0; node < 5; node++) begin
      values[node] = fresh_value(node, COMMON_ADDRESS);
      slots.push_back(ring_request(node, 1'b1, COMMON_ADDRESS, values[node], KIND_NORMAL));
    end
    foreach (slots[index]) begin
      ring_finish(slots[index], 200);
      if (slot_state[slots[index]] == SLOT_ANSWERED && !slot_error[slots[index]])
        shadow[index][COMMON_ADDRESS] = values[index] & register_mask(index, COMMON_ADDRESS);
    end
    slots.delete();
    check_registers(1'b0);

    // a second request to a node that has just taken one is refused
    @(negedge ring_clk);
    for (int node = 0; node < 5; node++) begin
      slots.push_back(ring_request(node, 1'b0, COMMON_ADDRESS, 32'hBEEF_0000 | node, KIND_NORMAL));
      slots.push_back(ring_request(node, 1'b1, COMMON_ADDRESS, 32'h0000_0A5A + node, KIND_ERROR));
    end
    foreach (slots[index]) begin
      ring_finish(slots[index], 200);
      if (index % 2 == 0 && slot_state[slots[index]] == SLOT_ANSWERED && !slot_error[slots[index]] &&
          slot_answer[slots[index]] != shadow[index / 2][COMMON_ADDRESS])
        fail($sformatf("node %0d address %03h reads %08h with requests outstanding, expected %08h", index / 2,
                       COMMON_ADDRESS, slot_answer[slots[index]], shadow[index / 2][COMMON_ADDRESS]));
    end
    slots.delete();

    // one node kept busy while the others answer
    @(negedge ring_clk);
    slots.push_back(ring_request(2, 1'b0, PART_A0, 32'h0, KIND_NORMAL));
    slots.push_back(ring_request(2, 1'b0, PART_A0, 32'h1234_5678, KIND_ERROR));
    slots.push_back(ring_request(4, 1'b0, PART_A0, 32'h0, KIND_NORMAL));
    slots.push_back(ring_request(0, 1'b0, TOP_TRACK_START, 32'h0, KIND_NORMAL));
    slots.push_back(ring_request(2, 1'b1, PART_A0, 32'h0000_0777, KIND_ERROR));
    slots.push_back(ring_request(1, 1'b0, PART_A0, 32'h0, KIND_NORMAL));
    slots.push_back(ring_request(3, 1'b0, PART_A0, 32'h0, KIND_NORMAL));
    foreach (slots[index]) begin
      slot = slots[index];
      ring_finish(slot, 200);
      if (slot_kind[slot] == KIND_NORMAL && slot_state[slot] == SLOT_ANSWERED && !slot_error[slot] &&
          slot_answer[slot] != shadow[slot_node[slot]][slot_address[slot]])
        fail($sformatf("node %0d address %03h reads %08h in a burst, expected %08h", slot_node[slot], slot_address[slot],
                       slot_answer[slot], shadow[slot_node[slot]][slot_address[slot]]));
    end
    slots.delete();
    check_registers(1'b0);

    // requests for absent hops, and answers entering the ring
    @(negedge ring_clk);
    for (int hop = 5; hop < 8; hop++) begin
      logic [47:0] frame;
      frame = ring_frame(1'b1, 1'b0, 1'b0, hop, COMMON_ADDRESS, 32'h0000_0321 * hop);
      slots.push_back(ring_queue(hop, frame, KIND_ABSENT,
                                 ring_frame(1'b1, 1'b0, 1'b0, hop - 5, COMMON_ADDRESS, 32'h0000_0321 * hop)));
    end
    slots.push_back(ring_queue(6, ring_frame(1'b0, 1'b0, 1'b0, 6, PART_A0, 32'h0), KIND_ABSENT,
                               ring_frame(1'b0, 1'b0, 1'b0, 1, PART_A0, 32'h0)));
    slots.push_back(ring_queue(0, ring_frame(1'b1, 1'b1, 1'b0, 0, COMMON_ADDRESS, 32'h0000_0999), KIND_PASS,
                               ring_frame(1'b1, 1'b1, 1'b0, 5, COMMON_ADDRESS, 32'h0000_0999)));
    slots.push_back(ring_queue(0, ring_frame(1'b1, 1'b1, 1'b1, 3, COMMON_ADDRESS, 32'h0000_0888), KIND_PASS,
                               ring_frame(1'b1, 1'b1, 1'b1, 7, COMMON_ADDRESS, 32'h0000_0888)));
    slots.push_back(ring_queue(0, ring_frame(1'b0, 1'b1, 1'b0, 7, PART_A0, 32'h0000_0777), KIND_PASS,
                               ring_frame(1'b0, 1'b1, 1'b0, 7, PART_A0, 32'h0000_0777)));
    foreach (slots[index]) begin
      ring_wait(slots[index], 200);
      if (slot_state[slots[index]] != SLOT_ANSWERED) begin
        fail($sformatf("frame %012h did not pass the ring unchanged but for its hop", slot_frame[slots[index]]));
        slot_state[slots[index]] = SLOT_LOST;
      end
    end
    slots.delete();
    check_registers(1'b0);

    // An answer waits for an empty slot. Frames for absent hops fill every slot until well after
    // the handshake has returned to idle, and the node must still refuse a second request.
    for (int node = 0; node < 5; node++) begin
      int first;
      int second;
      @(negedge ring_clk);
      first = ring_request(node, 1'b0, node == 0 ? TOP_TRACK_START : PART_A0, 32'h0, KIND_NORMAL);
      for (int index = 0; index < 24; index++)
        slots.push_back(ring_queue(7, ring_frame(1'b0, 1'b0, 1'b0, 7, PART_A0, 32'h0000_F000 | index), KIND_ABSENT,
                                   ring_frame(1'b0, 1'b0, 1'b0, 2, PART_A0, 32'h0000_F000 | index)));
      second = ring_request(node, 1'b1, COMMON_ADDRESS, fresh_value(node, COMMON_ADDRESS), KIND_ERROR);
      for (int index = 24; index < 28; index++)
        slots.push_back(ring_queue(7, ring_frame(1'b0, 1'b0, 1'b0, 7, PART_A0, 32'h0000_F000 | index), KIND_ABSENT,
                                   ring_frame(1'b0, 1'b0, 1'b0, 2, PART_A0, 32'h0000_F000 | index)));
      ring_finish(first, 200);
      ring_finish(second, 200);
      foreach (slots[index]) begin
        ring_wait(slots[index], 200);
        if (slot_state[slots[index]] != SLOT_ANSWERED) begin
          fail($sformatf("frame %012h for an absent hop lost", slot_frame[slots[index]]));
          slot_state[slots[index]] = SLOT_LOST;
        end
      end
      slots.delete();
      if (slot_state[first] == SLOT_ANSWERED && !slot_error[first]) begin
        if (slot_answer[first] != shadow[node][slot_address[first]])
          fail($sformatf("node %0d address %03h reads %08h behind a full ring, expected %08h", node,
                         slot_address[first], slot_answer[first], shadow[node][slot_address[first]]));
        if (slot_state[second] == SLOT_ANSWERED && slot_answer_ns[first] < slot_answer_ns[second])
          fail($sformatf("answer of node %0d left before the ring had an empty slot", node));
      end
    end
    check_registers(1'b0);

    // status of an idle design
    expect_register(0, TOP_STATUS, 32'h0);
    for (int node = 1; node < 5; node++)
      expect_register(node, PART_STATUS, 32'h0);
  endtask

  // resets run
  task automatic configure_traffic(input int shots);
    int count;
    count = 0;
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_PUSH_COUNT), 32'd1};
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_PUSH_START), 32'd2};
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_PUSH_LENGTH), 32'd3};
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_PUSH_FOCUS), 32'd9};
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_TRACK_COUNT), 32'(shots)};
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_TRACK_START), 32'd8};
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_TRACK_INTERVAL), 32'd530};
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_ACQ_DELAY), 32'd2};
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_ANGLE_COUNT), 32'd3};
    regs_words[count++] = {12'h0, 4'd0, 7'h0, 9'(TOP_DEMOD_SHIFT), 32'd1};
    for (int node = 1; node < 5; node++) begin
      regs_words[count++] = {12'h0, 4'(node), 7'h0, 9'(PART_LINES), 32'd2};
      regs_words[count++] = {12'h0, 4'(node), 7'h0, 9'(PART_A0), 32'd400};
      regs_words[count++] = {12'h0, 4'(node), 7'h0, 9'(PART_A_STEP), 32'd16};
      for (int angle = 0; angle < 4; angle++)
        regs_words[count++] = {12'h0, 4'(node), 7'h0, 9'(PART_TX_PIXEL + angle), 32'(4 * angle)};
      for (int channel = 0; channel < 8; channel++) begin
        regs_words[count++] = {12'h0, 4'(node), 7'h0, 9'(PART_R0 + channel), 32'(160 + 16 * channel + node)};
        regs_words[count++] = {12'h0, 4'(node), 7'h0, 9'(PART_WEIGHT + channel), 32'(16 + 8 * node + channel)};
      end
    end
    write_list(count);
  endtask

  task automatic expect_reset_values();
    expect_register(0, TOP_TRACK_COUNT, 32'd0);
    expect_register(0, TOP_TRACK_START, 32'd0);
    expect_register(0, TOP_PUSH_COUNT, 32'd0);
    expect_register(0, TOP_ACQ_DELAY, 32'd1);
    expect_register(0, TOP_ANGLE_COUNT, 32'd1);
    expect_register(0, TOP_DEMOD_SHIFT, 32'd0);
    expect_register(0, TOP_PUSH_FOCUS, 32'd0);
    expect_register(0, TOP_STATUS, 32'd0);
    expect_register(0, TOP_FRAME_COUNT, 32'd0);
    for (int node = 1; node < 5; node++) begin
      expect_register(node, PART_LINES, 32'd0);
      expect_register(node, PART_WEIGHT, 32'd0);
      expect_register(node, PART_STATUS, 32'd0);
      expect_register(node, PART_FRAME_COUNT, 32'd0);
    end
  endtask

  // reads that may meet a node still held by its core reset
  task automatic read_after_reset(input int node, input int address, output logic [31:0] value);
    bit ok;
    ok = 1'b0;
    for (int attempt = 0; attempt < 8 && !ok; attempt++) begin
      int slot;
      @(negedge ring_clk);
      slot = ring_request(node, 1'b0, address, 32'hCAFE_0000, KIND_ANY);
      ring_finish(slot, 200);
      ok = slot_state[slot] == SLOT_ANSWERED && !slot_error[slot];
      value = slot_answer[slot];
    end
    if (!ok)
      fail($sformatf("node %0d still answers with error after its core reset", node));
  endtask

  // four reads reaching the ring from the first cycle after a reset; the first two may be ignored
  task automatic queue_release_burst(ref int slots [$]);
    slots.push_back(ring_request(1, 1'b0, PART_WEIGHT, 32'hCAFE_0001, KIND_ANY));
    slots.push_back(ring_request(2, 1'b0, PART_WEIGHT, 32'hCAFE_0002, KIND_ANY));
    slots.push_back(ring_request(0, 1'b0, TOP_ANGLE_COUNT, 32'hCAFE_0003, KIND_ANY));
    slots.push_back(ring_request(4, 1'b0, PART_WEIGHT, 32'hCAFE_0004, KIND_ANY));
  endtask

  task automatic check_release_burst(ref int slots [$], input bit core_kept);
    foreach (slots[index]) begin
      int slot;
      slot = slots[index];
      ring_wait(slot, 200);
      if (slot_state[slot] != SLOT_ANSWERED) begin
        if (!slot_maybe_lost[slot])
          fail($sformatf("no answer from node %0d to a read after reset", slot_node[slot]));
        slot_state[slot] = SLOT_LOST;
      end else if (!slot_error[slot] && slot_answer[slot] != (core_kept ? shadow[slot_node[slot]][slot_address[slot]] :
                   (slot_node[slot] == 0 ? 32'd1 : 32'd0))) begin
        fail($sformatf("node %0d address %03h reads %08h after reset", slot_node[slot], slot_address[slot],
                       slot_answer[slot]));
      end
    end
    slots.delete();
  endtask

  task automatic wait_frames(input int count, input real limit_ns);
    real until_ns;
    until_ns = $realtime + limit_ns;
    while (frames_received < count && $realtime < until_ns)
      @(negedge clk);
    if (frames_received < count)
      fail($sformatf("%0d frames received, expected %0d", frames_received, count));
  endtask

  // a write and a read at two nodes, with one reset asserted at a swept offset
  task automatic sweep_access(input bit core, input int write_node, input int write_address, input int read_node,
                              input int read_address, input int offset, inout logic [31:0] old_value);
    int write_slot;
    int read_slot;
    logic [31:0] new_value;
    logic [31:0] read_value;
    logic [31:0] reset_value;
    logic [31:0] value;
    bit ok;
    bit write_late;
    bit read_early;
    bit read_late;
    bit before_write;
    real assert_ns;
    real release_ns;

    // a read value that a core reset would clear
    read_value = core ? 32'h0005_0000 + offset : shadow[read_node][read_address];
    if (core)
      ring_write(read_node, read_address, read_value);
    reset_value = write_node == 0 && write_address == TOP_ACQ_DELAY ? 32'd1 : 32'd0;
    new_value = fresh_value(write_node, write_address) & register_mask(write_node, write_address);
    while (new_value == old_value || new_value == reset_value)
      new_value = fresh_value(write_node, write_address) & register_mask(write_node, write_address);

    @(negedge ring_clk);
    write_slot = ring_request(write_node, 1'b1, write_address, new_value, KIND_ANY);
    read_slot = ring_request(read_node, 1'b0, read_address, 32'hCAFE_1000 | offset, KIND_ANY);
    @(posedge ring_clk);
    #(offset * period_ns + 0.5);
    assert_ns = $realtime;
    if (core) begin
      rst_n = 1'b0;
      shadow_reset();
    end else begin
      ring_rst_n = 1'b0;
    end
    #200.0;
    if (core)
      rst_n = 1'b1;
    else
      ring_rst_n = 1'b1;
    release_ns = $realtime;

    while ((slot_state[write_slot] != SLOT_ANSWERED || slot_state[read_slot] != SLOT_ANSWERED) &&
           $realtime < release_ns + 1000.0)
      @(negedge ring_clk);

    // a node takes a frame in one of its two stages, 2k+1 and 2k+2 ring cycles after it was sent
    write_late = release_ns < slot_sent_ns[write_slot] + 50.0 * (2 * write_node + 2) + 1.0;
    before_write = assert_ns < slot_sent_ns[write_slot] + 50.0 * (2 * write_node + 1) - 1.0;
    read_early = assert_ns > slot_sent_ns[read_slot] + 50.0 * (2 * read_node + 1) - 1.0;
    read_late = release_ns < slot_sent_ns[read_slot] + 50.0 * (2 * read_node + 2) + 1.0;

    if (core && (slot_state[write_slot] != SLOT_ANSWERED || slot_state[read_slot] != SLOT_ANSWERED))
      fail($sformatf("access lost in a core reset at offset %0d", offset));
    if (!core && before_write && (slot_state[write_slot] == SLOT_ANSWERED || slot_state[read_slot] == SLOT_ANSWERED))
      fail($sformatf("answer to a frame sent into a ring reset at offset %0d", offset));
    if (slot_state[read_slot] == SLOT_ANSWERED && !slot_error[read_slot]) begin
      value = slot_answer[read_slot];
      if (core ? !(value == read_value && read_early) && !(value == 0 && read_late) : value != read_value)
        fail($sformatf("node %0d address %03h read as %08h in a reset at offset %0d", read_node, read_address,
                       value, offset));
    end
    if (slot_state[write_slot] != SLOT_ANSWERED)
      slot_state[write_slot] = SLOT_LOST;
    if (slot_state[read_slot] != SLOT_ANSWERED)
      slot_state[read_slot] = SLOT_LOST;

    repeat (4) @(negedge ring_clk);
    ring_read(write_node, write_address, value, ok);
    if (core)
      old_value = reset_value;
    if (!ok)
      fail($sformatf("read after a reset at offset %0d failed", offset));
    else if (value != old_value && value != new_value)
      fail($sformatf("register holds %08h after a reset at offset %0d, neither old %08h nor new %08h",
                     value, offset, old_value, new_value));
    else if (value == new_value && core && (!write_late || slot_error[write_slot]))
      fail($sformatf("write performed across a core reset at offset %0d", offset));
    else if (value == new_value && !core && before_write)
      fail($sformatf("write performed although the ring reset came first at offset %0d", offset));
    else if (value != new_value && slot_state[write_slot] == SLOT_ANSWERED && !slot_error[write_slot] && !core)
      fail($sformatf("write answered without error at offset %0d but not performed", offset));

    // a different value, so that a repeated write would show
    if (!core) begin
      old_value = fresh_value(write_node, write_address) & register_mask(write_node, write_address);
      while (old_value == new_value)
        old_value = fresh_value(write_node, write_address) & register_mask(write_node, write_address);
      ring_write(write_node, write_address, old_value);
    end
  endtask

  // a frame that no node answers, on ring_in for the first ring edge after both resets end
  task automatic first_edge_frame(input bit bypass);
    int slot;
    test_mode = bypass;
    @(posedge ring_clk);
    #5.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    shadow_reset();
    repeat (4) @(negedge ring_clk);
    slot = ring_queue(5, ring_frame(1'b0, 1'b0, 1'b0, 5, PART_A0, 32'h0000_7E57), KIND_ABSENT,
                      ring_frame(1'b0, 1'b0, 1'b0, 0, PART_A0, 32'h0000_7E57));
    @(posedge ring_clk);
    #5.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(slot, 30);
    if (bypass && slot_state[slot] != SLOT_ANSWERED)
      fail("frame on the first ring edge after reset lost with test_mode high");
    else if (!bypass && slot_state[slot] == SLOT_ANSWERED)
      fail("frame on the first ring edge after reset passed the ring while it was still in reset");
    if (slot_state[slot] != SLOT_ANSWERED)
      slot_state[slot] = SLOT_LOST;
    repeat (4) @(negedge ring_clk);
    test_mode = 1'b0;
  endtask

  // Reads of one node's ID, one a ring cycle, around a core reset released 2 ns before a rising
  // clk edge. The chosen ring edge falls 2.5 to 6.2 ns after the first (clk_edges 1) or the second
  // (clk_edges 2) rising clk edge after the release. Read c enters the node's first stage c + 1
  // ring cycles after the chosen edge, and the first c whose read is taken is returned.
  task automatic release_race(input int node, input int clk_edges, output int first);
    int slots [$];
    int cycles [$];
    real assert_ns;
    real edge_ns;
    real offset_ns;
    real release_ns;
    real core_ns;
    logic [31:0] id_value;

    @(negedge ring_clk);
    #1.0;
    assert_ns = $realtime;
    rst_n = 1'b0;
    shadow_reset();

    // far enough on for four cycles of reads ahead of it
    edge_ns = assert_ns + 24.0 + 50.0 * (2 * node + 6);
    offset_ns = -1.0;
    for (int tries = 0; tries < 40 && clk_step_ns > 0.0 && (offset_ns < 2.5 || offset_ns > 6.2); tries++) begin
      edge_ns += 50.0;
      offset_ns = edge_ns - clk_rise_ns - clk_step_ns * $floor((edge_ns - clk_rise_ns) / clk_step_ns);
    end
    if (offset_ns < 2.5 || offset_ns > 6.2) begin
      fail("no ring edge at the wanted point of clk");
      rst_n = 1'b1;
      first = 99;
      return;
    end
    release_ns = edge_ns - offset_ns - (clk_edges - 1) * clk_step_ns - 2.0;
    core_ns = release_ns + 2.0 + clk_step_ns;

    fork
      begin
        #(release_ns - $realtime);
        rst_n = 1'b1;
      end
      for (int cycle_index = -4; cycle_index <= 5; cycle_index++) begin
        while ($realtime < edge_ns + 50.0 * (cycle_index - 2 * node) - 30.0)
          @(negedge ring_clk);
        slots.push_back(ring_request(node, 1'b0, TOP_ID, 32'hB000_0000 | (node << 8) | (cycle_index & 'hFF),
                                     KIND_ANY));
        cycles.push_back(cycle_index);
      end
    join

    id_value = node == 0 ? TOP_ID_VALUE : PART_ID_VALUE;
    first = 99;
    foreach (slots[index]) begin
      int slot;
      slot = slots[index];
      ring_wait(slot, 100);
      if (slot_state[slot] != SLOT_ANSWERED) begin
        fail($sformatf("no answer from node %0d to a read in ring cycle %0d of a core reset release", node,
                       cycles[index]));
        slot_state[slot] = SLOT_LOST;
      end else if (!slot_error[slot]) begin
        if (edge_ns + 50.0 * (cycles[index] + 2) < core_ns)
          fail($sformatf("node %0d took a read in ring cycle %0d, which it held only while its core was in reset",
                         node, cycles[index]));
        if (slot_answer[slot] != id_value)
          fail($sformatf("node %0d reads ID %08h after a core reset", node, slot_answer[slot]));
        if (cycles[index] < first)
          first = cycles[index];
      end
    end
    if (first == 99)
      fail($sformatf("node %0d took no read within 5 ring cycles of a core reset release", node));
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic run_resets();
    int slots [$];
    logic [31:0] value;
    logic [31:0] old_value;
    int offset;
    int span;
    int write_slot;
    int read_slot;
    real start_ns;
    real phase_ns;
    real access_ns;
    int frames_before;
    bit ok;

    case_seed = 32'h5EED_0001;
    spacing_mode = 0;

    // core reset while shot 1 is beamformed, after the frame of shot 0 has been kept
    keep_frames = 1'b1;
    kept[0] = 1'b0;
    kept[1] = 1'b0;
    set_deadline(600000.0);
    configure_traffic(2);
    start_sequence(1300);
    wait_strobes(1150);
    if (frames_received != 1)
      fail($sformatf("%0d frames before the core reset, expected 1", frames_received));
    @(posedge ring_clk);
    #5.0;
    rst_n = 1'b0;
    shadow_reset();
    #170.0;
    slots.push_back(ring_request(0, 1'b0, TOP_TRACK_COUNT, 32'hCAFE_0000, KIND_ANY));
    #30.0;
    rst_n = 1'b1;
    ring_wait(slots[0], 200);
    if (slot_state[slots[0]] != SLOT_ANSWERED)
      fail("no answer to the access after a core reset");
    else if (!slot_error[slots[0]] && slot_answer[slots[0]] != 0)
      fail($sformatf("TRACK_COUNT %08h right after a core reset", slot_answer[slots[0]]));
    slots.delete();
    read_after_reset(0, TOP_ID, value);
    expect_reset_values();

    // ring reset while shot 0 records, the core keeps its state
    set_deadline(600000.0);
    frames_before = frames_received;
    configure_traffic(2);
    start_sequence(1100);
    wait_strobes(450);
    @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b0;
    #170.0;
    queue_release_burst(slots);
    #30.0;
    ring_rst_n = 1'b1;
    check_release_burst(slots, 1'b1);
    ring_read(0, TOP_STATUS, value, ok);
    if (ok && value[1:0] != 2'b11)
      fail($sformatf("STATUS %08h after a ring reset, expected running and recording", value));
    expect_register(0, TOP_TRACK_COUNT, 32'd2);
    expect_register(0, TOP_TRACK_INTERVAL, 32'd530);
    expect_register(3, PART_WEIGHT + 5, 32'(16 + 8 * 3 + 5));
    wait_strobes(1100);
    wait_frames(frames_before + 2, 3000.0 * period_ns);
    drain(20000.0 * period_ns);
    if (frames_received != frames_before + 2)
      fail($sformatf("%0d frames across a ring reset, expected 2", frames_received - frames_before));
    expect_register(0, TOP_MARKER_ERROR, 32'd0);
    if (!kept[1])
      fail("no frame of shot 1 to compare with");

    // both resets at a random point of a sequence
    set_deadline(600000.0);
    expect_register(0, TOP_FRAME_COUNT, 32'd2);
    stop_sequence();
    ring_read(0, TOP_STATUS, value, ok);
    if (ok && value[0])
      fail("STATUS shows running after the stop command");
    start_sequence(1100);
    expect_register(0, TOP_FRAME_COUNT, 32'd0);
    repeat (1 + next_random() % 6000) @(negedge clk);
    @(posedge ring_clk);
    phase_ns = 1.0 + 0.001 * (next_random() % 47000);
    #(phase_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    shadow_reset();
    #(175.0 - phase_ns);
    queue_release_burst(slots);
    #(25.0 + phase_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    check_release_burst(slots, 1'b0);
    read_after_reset(0, TOP_ID, value);
    expect_reset_values();
    frames_before = frames_received;
    configure_traffic(1);
    start_sequence(560);
    wait_strobes(560);
    wait_frames(frames_before + 1, 3000.0 * period_ns);
    drain(20000.0 * period_ns);
    if (frames_received != frames_before + 1)
      fail($sformatf("%0d frames after both resets, expected 1", frames_received - frames_before));
    expect_register(0, TOP_MARKER_ERROR, 32'd0);
    strobes_off();

    // core reset while a frame waits at the read-out
    set_deadline(400000.0);
    configure_traffic(1);
    hold_from = 0;
    hold_to = -1;
    ready_mode = 1;
    start_sequence(2000);
    while (!rd_valid)
      @(negedge clk);
    repeat (40) @(negedge clk);
    @(posedge ring_clk);
    #5.0;
    rst_n = 1'b0;
    shadow_reset();
    #200.0;
    rst_n = 1'b1;
    frames_before = frames_received;
    repeat (1000) begin
      @(negedge clk);
      if (rd_valid)
        fail("rd_valid high after a core reset emptied the IQ buffers");
    end
    ready_mode = 0;
    if (frames_received != frames_before)
      fail("a frame was read out after a core reset");
    read_after_reset(0, TOP_ID, value);
    expect_register(0, TOP_STATUS, 32'd0);
    strobes_off();

    // every node refuses requests while its core is in reset
    set_deadline(100000.0);
    @(posedge ring_clk);
    #5.0;
    rst_n = 1'b0;
    shadow_reset();
    repeat (6) @(negedge ring_clk);
    for (int node = 0; node < 5; node++)
      slots.push_back(ring_request(node, node[0], COMMON_ADDRESS, 32'hE000_0000 | node, KIND_ERROR));
    foreach (slots[index])
      ring_finish(slots[index], 100);
    slots.delete();
    rst_n = 1'b1;
    read_after_reset(0, TOP_ID, value);
    expect_register(0, TOP_TRACK_COUNT, 32'd0);
    expect_register(1, PART_G_STEP, 32'd0);

    // Every level leaves core reset on the same clk edge and every node treats a frame alike, so a
    // read reaching any node in the same ring cycle after the release gets the same answer.
    set_deadline(100000.0);
    for (int clk_edges = 1; clk_edges <= 2; clk_edges++) begin
      int first [0:4];
      for (int node = 0; node < 5; node++)
        release_race(node, clk_edges, first[node]);
      $display("first read taken after a core reset, ring edge after clk edge %0d: ring cycle %0d %0d %0d %0d %0d",
               clk_edges, first[0], first[1], first[2], first[3], first[4]);
      for (int node = 1; node < 5; node++)
        if (first[node] != first[0])
          fail($sformatf("after a core reset node %0d takes its first read in ring cycle %0d, node 0 in %0d",
                         node, first[node], first[0]));
    end
    read_after_reset(0, TOP_ID, value);
    expect_reset_values();

    // each reset swept over one access, in steps of one clk cycle
    @(negedge ring_clk);
    write_slot = ring_request(4, 1'b1, PART_A0, 32'h0001_2345, KIND_NORMAL);
    read_slot = ring_request(0, 1'b0, TOP_TRACK_START, 32'h0, KIND_NORMAL);
    @(posedge ring_clk);
    start_ns = $realtime;
    ring_finish(write_slot, 200);
    ring_finish(read_slot, 200);
    access_ns = slot_answer_ns[write_slot] - start_ns;
    if (slot_answer_ns[read_slot] - start_ns > access_ns)
      access_ns = slot_answer_ns[read_slot] - start_ns;
    span = $rtoi(access_ns / period_ns) + 2;
    $display("sweeping %0d positions over an access of %0.0f ns", span, span * period_ns);
    set_deadline(span * 20000.0 + 100000.0);
    for (offset = 0; offset < span; offset++)
      sweep_access(1'b1, 0, TOP_ACQ_DELAY, 4, PART_A0, offset, old_value);
    for (offset = 0; offset < span; offset++)
      sweep_access(1'b1, 4, PART_A0, 0, TOP_TRACK_START, offset, old_value);
    old_value = 32'h0012_3456;
    ring_write(3, PART_G_STEP, old_value);
    ring_write(0, TOP_TRACK_START, 32'h0005_0000);
    for (offset = 0; offset < span; offset++)
      sweep_access(1'b0, 3, PART_G_STEP, 0, TOP_TRACK_START, offset, old_value);
    expect_register(3, PART_G_STEP, old_value);
    expect_register(0, TOP_TRACK_START, 32'h0005_0000);

    // the first ring edge after a reset, without and with the synchronizers
    set_deadline(200000.0);
    first_edge_frame(1'b0);
    first_edge_frame(1'b1);
    read_after_reset(0, TOP_ID, value);
    expect_reset_values();

    reset_in_frames();
  endtask

  // the case's writes with the nodes taken in turn, in their order within each node
  function automatic void interleave_regs(input int count);
    logic [63:0] by_node [0:15][$];
    int index;
    for (int entry = 0; entry < count; entry++)
      by_node[regs_words[entry][51:48]].push_back(regs_words[entry]);
    index = 0;
    while (index < count)
      for (int node = 0; node < 16; node++)
        if (by_node[node].size() > 0)
          regs_words[index++] = by_node[node].pop_front();
  endfunction

  // core resets at points of a frame's combination, each followed by a frame against the model
  task automatic reset_in_frames();
    int reg_count;
    int strobes;
    int first_last;
    int second_last;
    longint span;
    longint offsets [$];
    bit held [$];
    longint reset_cycle;
    int frames_before;

    // undisturbed, which gives the time of the frame that partition 1 stalls
    frame_span[0] = -1;
    frame_span[1] = -1;
    run_case("resets");
    span = frame_span[1];
    if (frame_span[0] <= 0 || span <= 0) begin
      fail("no stalled frame to place the resets in");
      return;
    end
    if (span < frame_span[0] + 512)
      fail($sformatf("frame 1 takes %0d cycles against %0d of frame 0, so partition 1 does not stall", span,
                     frame_span[0]));
    load_case("resets", reg_count);
    interleave_regs(reg_count);
    strobes = int'(case_words[2]);
    first_last = int'(frame_words[1]);
    second_last = int'(frame_words[3]);

    // cycles after the last recorded strobe of frame 1: frame start, first pixels, middle,
    // last pixels and IQ writes, and its read-out
    offsets = '{16, 29, 41, 57, span / 4 + 3, span / 2 + 1, span - 40, span - 21, span - 9, span - 2, span + 200};
    held = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    $display("core resets in a frame of %0d cycles", span);

    // mid-frame points again, with the reset as the only event that reaches the core
    offsets.push_back(span / 4 + 3);
    offsets.push_back(span / 2 + 1);
    offsets.push_back(3 * span / 4);
    repeat (3) held.push_back(1'b1);

    foreach (offsets[index]) begin
      configure_case(reg_count);
      set_deadline((strobes * 6.0 + span + 20000.0) * period_ns + 100000.0);
      frames_before = frames_received;
      start_sequence(strobes);

      // frame 0 of the sequence, against the model
      wait_strobes(first_last + 1);
      wait_frames(frames_before + 1, (span + 5000.0) * period_ns);
      expect_register(0, TOP_MARKER_ERROR, 32'd0);

      wait_strobes(second_last + 1);
      @(negedge clk);
      reset_cycle = strobe_cycle[second_last] + offsets[index];
      while (cycle < reset_cycle)
        @(negedge clk);
      if (frames_received != frames_before + 1)
        fail($sformatf("frame 1 complete before the core reset at %0d cycles", offsets[index]));
      closed_until = first_last;
      if (held[index])
        held_clock_reset();
      else
        core_reset(1.0 + 0.5 * index, 1'b1);
    end

    // a whole run after the last reset
    run_case("resets");
  endtask

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns && !finished) begin
        fail("watchdog expired");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary %s: %0d frames, %0d words, %0d strobes, %0d triggers, %0d ring accesses, %0d errors",
             test_name, frames_received, words_received, strobes_sampled, triggers, ring_accesses, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", random_seed));
    random_state = random_seed ^ $urandom;
    if (random_state == 0)
      random_state = 32'h1;
    shadow_reset();

    // power-on reset of both domains
    // Both resets fall after time zero. Held low from the start, they gave an
    // asynchronous clear no edge in simulation, and registers behind a closed
    // clock gate kept their random start values (runs with random initial
    // state).
    #120.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #280.0;
    armed = 1'b1;
    #100.0;
    ring_rst_n = 1'b1;
    #37.0;
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    case (test_name)
      "ring": run_ring();
      "resets": run_resets();
      "drop": begin
        run_case("drop");
        core_reset(3.0, 1'b0);
        run_case("drop/halves");
      end
      "limits": begin
        run_case("limits");
        core_reset(3.0, 1'b0);
        run_case("limits/steep");
      end
      default: run_case(test_name);
    endcase
    finish_run();
  end

endmodule

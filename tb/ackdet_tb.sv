`timescale 1ns/1ps

module ackdet_tb;

  localparam int CASE_WORDS = 32768;
  localparam int MAX_EXPECT = 4096;
  localparam int MAX_QUEUE = 8192;
  localparam int IMMEDIATE = 24'hFFFFFF;
  localparam int TOP_SWEEP = 64;
  localparam int RADIO_RESET_GRACE = 12;
  localparam int PARTITION_SWEEP = 512;

  localparam int EVENT_CFG = 1;
  localparam int EVENT_DEADLINE = 2;
  localparam int EVENT_CORE_RESET = 3;
  localparam int EVENT_RADIO_RESET = 4;
  localparam int EVENT_DEC_READY = 5;
  localparam int EVENT_CFG_GAPS = 6;
  localparam int EVENT_END = 7;
  localparam int EVENT_CLOCK_PAUSE = 8;
  localparam int EVENT_CORE_RESET_LATER = 9;
  localparam int EVENT_CUT = 10;

  logic core_clk;
  logic core_rst_n;
  logic radio_clk;
  logic radio_rst_n;
  logic [15:0] sample_data [4];
  logic sample_strobe [4];
  logic [31:0] cfg_data;
  logic cfg_valid;
  logic cfg_ready;
  logic [31:0] dec_data;
  logic dec_valid;
  logic dec_ready;
  logic [19:0] scan_out;

  ackdet dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .radio_clk(radio_clk),
    .radio_rst_n(radio_rst_n),
    .sample0_data(sample_data[0]),
    .sample0_strobe(sample_strobe[0]),
    .sample1_data(sample_data[1]),
    .sample1_strobe(sample_strobe[1]),
    .sample2_data(sample_data[2]),
    .sample2_strobe(sample_strobe[2]),
    .sample3_data(sample_data[3]),
    .sample3_strobe(sample_strobe[3]),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // case file
  logic [63:0] case_words [CASE_WORDS];
  string test_name;
  real core_ns;
  real radio_ns;
  real watchdog_ns;
  int length;
  int chips;
  int transmitter_count;
  int path_count;
  int event_count;
  int expect_count;
  int event_base;
  int expect_base;
  int path_base;
  int transmitter_base;

  // synthesized samples, antenna a at a * length + t
  logic [15:0] stream [];
  shortint tx_i [];
  shortint tx_q [];

  // radio side
  int sample_time;
  int epoch;
  int edge_count;
  int strobe_edge [4];
  int sample_count [4];
  int samples_taken [4];
  bit radio_reset_request;
  int radio_reset_hold;
  int radio_reset_phases;
  int radio_release_pause;
  bit radio_in_reset;
  longint radio_release_cycle;
  int edges_since_release;
  longint partition_radio_cycle;
  real radio_hold_ns;
  real core_hold_ns;
  bit pause_armed;
  int pause_sample;
  int pause_edges;
  int pause_antenna;
  bit pause_core;
  int pause_cycles;
  int pause_count;

  // core side
  longint cycle;
  int phase;
  int event_index;
  int event_epoch;
  logic [31:0] cfg_queue [MAX_QUEUE];
  int queue_head;
  int queue_tail;
  int words_taken;
  int words_dropped;
  int drop_left;
  int deadline_target [MAX_QUEUE];
  int deadline_time [MAX_QUEUE];
  int deadline_epoch [MAX_QUEUE];
  int deadline_head;
  int deadline_tail;
  int ready_mode;
  int gap_level;
  bit core_in_reset;
  int core_reset_left;
  int core_reset_hold;
  bit core_reset_pending;
  longint core_reset_target;
  longint reset_release_cycle;
  longint radio_assert_cycle;
  longint core_assert_cycle;
  bit held_valid;
  logic [31:0] held_data;
  bit end_reached;
  int end_time;

  // a core reset between a header and its payload
  int cut_target;
  int cut_hold;
  bit cut_reset;
  bit cut_watch;
  bit cut_offered;
  logic [31:0] cut_first;
  int cuts_done;

  // words taken after a reset, while no partition can hold a credit yet
  bit watch_active;
  bit watch_counting;
  int watch_skip;
  int watch_words;

  // expectations
  logic [63:0] expect_word [MAX_EXPECT];
  logic [31:0] expect_deadline [MAX_EXPECT];
  bit expect_matched [MAX_EXPECT];
  int ack_seen [int];
  int last_power_user [int];
  int drop_members;
  int drop_received;
  bit drop_closed;
  int drop_min;
  int drop_max;
  bit drop_enabled;
  int decisions_taken;
  bit failed;

  // configuration as taken, for the figures
  int finger_user [4][256];
  bit finger_enabled [4][256];
  logic [31:0] packet_words [5];
  int packet_fill;
  int packet_length;
  int measured_group;
  int measured_phase;
  bit figures_enabled;
  int fingers_carried;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (cycle %0d, sample %0d, epoch %0d)", message, cycle, sample_time, epoch);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string kind_name(int kind);
    return kind == 1 ? "power-control" : "ACK";
  endfunction

  // the zero state follows state 1, so the run of 14 zeros becomes 15 and the period 32,768
  function automatic logic [14:0] pn_step(logic [14:0] state, logic [14:0] taps);
    if (state == 15'd1)
      return 15'd0;
    if (state == 15'd0)
      return 15'h4000;
    return {^(state & taps), state[14:1]};
  endfunction

  function automatic logic [41:0] long_step(logic [41:0] state);
    return {^(state & 42'h0A8E6F04EF), state[41:1]};
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // sample synthesis
  task automatic synthesize();
    logic [14:0] pn_i;
    logic [14:0] pn_q;
    logic [41:0] long_code;
    logic [63:0] shape;
    int shift;
    int noise_bits;
    int pilot;
    int ack;
    int amplitude;
    int symbol;
    int antenna;
    int delay;
    int gain_i;
    int gain_q;
    int off_weight;
    int weight;
    int transmitter;
    int chip;
    int offset;
    longint total_i [];
    longint total_q [];
    logic [31:0] noise;
    logic [31:0] mask;
    logic [31:0] check;
    int value_i;
    int value_q;

    shape = case_words[2];
    shift = int'(shape[63:56]);
    noise_bits = int'(shape[55:48]);
    tx_i = new[transmitter_count * chips];
    tx_q = new[transmitter_count * chips];
    stream = new[4 * length];

    for (int x = 0; x < transmitter_count; x++) begin
      long_code = case_words[transmitter_base + 2 * x][63:22];
      pilot = int'($signed(case_words[transmitter_base + 2 * x][21:11]));
      ack = int'($signed(case_words[transmitter_base + 2 * x][10:0]));
      pn_i = shape[46:32];
      pn_q = shape[30:16];
      for (int c = 0; c < chips; c++) begin
        case (case_words[transmitter_base + 2 * x + 1][2 * ((c / 1536) % 16) +: 2])
          2'b01: symbol = 1;
          2'b11: symbol = -1;
          default: symbol = 0;
        endcase
        amplitude = pilot + ack * symbol * ((c & 4) != 0 ? -1 : 1);
        tx_i[x * chips + c] = shortint'((pn_i[0] ^ long_code[0]) ? -amplitude : amplitude);
        tx_q[x * chips + c] = shortint'((pn_q[0] ^ long_code[0]) ? -amplitude : amplitude);
        pn_i = pn_step(pn_i, 15'h23A1);
        pn_q = pn_step(pn_q, 15'h1C79);
        long_code = long_step(long_code);
      end
    end

    total_i = new[length];
    total_q = new[length];
    mask = (32'd1 << noise_bits) - 32'd1;
    for (int a = 0; a < 4; a++) begin
      for (int t = 0; t < length; t++) begin
        total_i[t] = 0;
        total_q[t] = 0;
      end
      for (int p = 0; p < path_count; p++) begin
        antenna = int'(case_words[path_base + p][63:62]);
        transmitter = int'(case_words[path_base + p][61:56]);
        delay = int'(case_words[path_base + p][55:40]);
        gain_i = int'($signed(case_words[path_base + p][39:24]));
        gain_q = int'($signed(case_words[path_base + p][23:8]));
        off_weight = int'($signed(case_words[path_base + p][7:0]));
        if (antenna != a) continue;
        for (int t = delay; t < length; t++) begin
          offset = t - delay;
          chip = transmitter * chips + (offset >> 1);
          weight = (offset & 1) != 0 ? off_weight : 1;
          total_i[t] += longint'(weight * (gain_i * tx_i[chip] - gain_q * tx_q[chip]));
          total_q[t] += longint'(weight * (gain_i * tx_q[chip] + gain_q * tx_i[chip]));
        end
      end
      noise = case_words[5 + a][63:32];
      check = 32'd2166136261;
      for (int t = 0; t < length; t++) begin
        noise = xorshift(noise);
        value_i = int'(total_i[t] >>> shift) + int'(noise & mask) - int'((noise >> noise_bits) & mask);
        value_q = int'(total_q[t] >>> shift) + int'((noise >> (2 * noise_bits)) & mask)
                  - int'((noise >> (3 * noise_bits)) & mask);
        value_i = value_i > 127 ? 127 : value_i < -128 ? -128 : value_i;
        value_q = value_q > 127 ? 127 : value_q < -128 ? -128 : value_q;
        stream[a * length + t] = {value_i[7:0], value_q[7:0]};
        check = (check ^ {16'd0, stream[a * length + t]}) * 32'd16777619;
      end
      if (check != case_words[5 + a][31:0])
        fail($sformatf("antenna %0d samples differ from the case generator (%08h, expected %08h)", a, check,
                       case_words[5 + a][31:0]));
    end
  endtask

  task automatic load_case();
    string path;
    logic [63:0] sizes;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", core_ns))
      core_ns = 8.695;
    path = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = 64'd0;
    $readmemh(path, case_words);
    if (case_words[0][63:32] != 32'hACDE0001)
      fail({"cannot read ", path});
    if (!$value$plusargs("radio_ns=%f", radio_ns))
      radio_ns = real'(case_words[1][31:0]) / 1000.0;
    if (radio_ns * 1000.0 < real'(case_words[1][31:0]) * 0.99 || radio_ns * 1000.0 > real'(case_words[1][31:0]) * 1.01)
      fail($sformatf("the %s case is made for a radio period of %0d ps", test_name, case_words[1][31:0]));
    watchdog_ns = real'(case_words[1][63:32]) * 1000.0;
    length = int'(case_words[3][63:32]);
    chips = int'(case_words[3][31:0]);
    sizes = case_words[4];
    transmitter_count = int'(sizes[63:48]);
    path_count = int'(sizes[47:32]);
    event_count = int'(sizes[31:16]);
    expect_count = int'(sizes[15:0]);
    transmitter_base = 11;
    path_base = transmitter_base + 2 * transmitter_count;
    event_base = path_base + path_count;
    expect_base = event_base + event_count;
    if (expect_base + 2 * expect_count != int'(case_words[0][31:0]) || expect_count > MAX_EXPECT)
      fail("case file sizes do not add up");
    figures_enabled = case_words[9][63];
    measured_group = int'(case_words[9][51:48]);
    measured_phase = int'(case_words[9][47:44]);
    drop_enabled = case_words[9][31];
    drop_min = int'(case_words[9][23:16]);
    drop_max = int'(case_words[9][15:8]);
    for (int i = 0; i < expect_count; i++) begin
      expect_word[i] = case_words[expect_base + i];
      expect_deadline[i] = case_words[expect_base + expect_count + i][31:0];
      expect_matched[i] = 1'b0;
    end
  endtask

  // decisions
  function automatic int expected_slot(int kind, int user, int group);
    for (int i = 0; i < expect_count; i++) begin
      if (!expect_matched[i] && int'(expect_word[i][63:62]) == kind && int'(expect_word[i][61:56]) == user
          && int'(expect_word[i][55:52]) == group && int'(expect_word[i][51:48]) == (phase & 15))
        return i;
    end
    return -1;
  endfunction

  task automatic take_decision(logic [31:0] word);
    int kind;
    int user;
    int group;
    int slot;
    int count;
    int outcome;
    int repetition;
    int key;
    bit member;
    bit overflow_expected;
    logic [63:0] expected;

    kind = int'(word[31:30]);
    user = int'(word[28:23]);
    group = int'(word[22:19]);
    outcome = int'(word[18:17]);
    decisions_taken++;
    if (kind != 1 && kind != 2)
      fail($sformatf("decision %08h has no valid kind", word));
    slot = expected_slot(kind, user, group);
    if (slot < 0) begin
      fail($sformatf("unexpected %s decision %08h for user %0d group %0d", kind_name(kind), word, user, group));
      return;
    end
    expected = expect_word[slot];
    if (sample_time < int'(expected[24:0]))
      fail($sformatf("decision %08h came before sample %0d", word, expected[24:0]));
    // a required decision leaves within the queue's drain time once it is made and dec_ready is not held low
    if (expected[47] && expect_deadline[slot] != 32'hFFFF_FFFF && sample_time > int'(expect_deadline[slot]))
      fail($sformatf("decision %08h left at sample %0d, after its deadline at sample %0d", word, sample_time,
                     expect_deadline[slot]));
    member = expected[46];

    overflow_expected = 1'b0;
    if (drop_enabled && member) begin
      if (drop_closed)
        fail($sformatf("decision %08h of the dropped set came after a later decision", word));
      drop_received++;
    end else if (drop_enabled && drop_received > 0 && !drop_closed) begin
      drop_closed = 1'b1;
      if (drop_members - drop_received < drop_min || drop_members - drop_received > drop_max)
        fail($sformatf("%0d decisions dropped while the queue was full, expected %0d to %0d",
                       drop_members - drop_received, drop_min, drop_max));
      overflow_expected = drop_members != drop_received;
    end
    if (word[29] != overflow_expected)
      fail($sformatf("decision %08h has overflow %0d, expected %0d", word, word[29], overflow_expected));

    key = ((phase & 15) * 64 + user) * 16 + group;
    if (kind == 1) begin
      for (int a = 0; a < 4; a++)
        if (samples_taken[a] < int'(expected[24:0]))
          fail($sformatf("decision %08h came before antenna %0d took sample %0d of its marker word", word, a,
                         int'(expected[24:0]) - 1));
      count = int'(word[16:9]);
      if (word[8:1] != 8'd0 || outcome == 3)
        fail($sformatf("power-control decision %08h has bad fields", word));
      if (count < int'(expected[45:38]) || count > int'(expected[37:30]))
        fail($sformatf("user %0d group %0d result count %0d, expected %0d to %0d", user, group, count,
                       expected[45:38], expected[37:30]));
      if (!expected[28 + int'(word[0])])
        fail($sformatf("user %0d group %0d power-control bit %0d is wrong", user, group, word[0]));
      if (!expected[25 + outcome])
        fail($sformatf("user %0d group %0d ACK outcome %0d is not among %03b", user, group, outcome,
                       expected[27:25]));
      if (ack_seen.exists(key) ? ack_seen[key] != outcome : outcome != 0)
        fail($sformatf("user %0d group %0d power-control outcome %0d disagrees with the ACK decisions", user,
                       group, outcome));
      if (last_power_user.exists(phase * 16 + group) && last_power_user[phase * 16 + group] >= user)
        fail($sformatf("power-control decision of user %0d out of user order", user));
      last_power_user[phase * 16 + group] = user;
      if (figures_enabled && group == measured_group && phase == measured_phase)
        count_carried(user, count);
    end else begin
      repetition = int'(word[16:15]);
      if (word[14:0] != 15'd0 || outcome == 0 || outcome == 3)
        fail($sformatf("ACK decision %08h has bad fields", word));
      if (!expected[35 + outcome])
        fail($sformatf("user %0d group %0d ACK outcome %0d not allowed", user, group, outcome));
      if (outcome == 1 && (repetition < int'(expected[45:44]) || repetition > int'(expected[43:42])))
        fail($sformatf("user %0d group %0d ACK at repetition %0d, expected %0d to %0d", user, group, repetition,
                       expected[45:44], expected[43:42]));
      if (outcome == 2 && (repetition < int'(expected[41:40]) || repetition > int'(expected[39:38])))
        fail($sformatf("user %0d group %0d NAK at repetition %0d, expected %0d to %0d", user, group, repetition,
                       expected[41:40], expected[39:38]));
      ack_seen[key] = outcome;
    end
    expect_matched[slot] = 1'b1;
  endtask

  // a user's fingers count when its decision holds all twelve results of each of them
  task automatic count_carried(int user, int count);
    int fingers;

    fingers = 0;
    for (int a = 0; a < 4; a++)
      for (int f = 0; f < 256; f++)
        if (finger_enabled[a][f] && finger_user[a][f] == user)
          fingers++;
    if (fingers > 0 && count == (fingers * 12 > 255 ? 255 : fingers * 12))
      fingers_carried += fingers;
  endtask

  function automatic int missing_required(int which_phase, bit report);
    int missing;

    missing = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_word[i][47] && !expect_matched[i] && int'(expect_word[i][51:48]) == (which_phase & 15)
          && !(drop_enabled && expect_word[i][46])) begin
        if (report && missing < 4)
          $display("missing %s decision for user %0d group %0d", kind_name(int'(expect_word[i][63:62])),
                   expect_word[i][61:56], expect_word[i][55:52]);
        missing++;
      end
    end
    return missing;
  endfunction

  task automatic note_word_taken(logic [31:0] word);
    words_taken++;
    if (watch_active)
      watch_word(word);
    if (packet_fill == 0) begin
      packet_length = word[31:28] == 4'd1 ? 5 : word[31:28] == 4'd2 ? 2 : 1;
    end
    packet_words[packet_fill] = word;
    packet_fill++;
    if (packet_fill == packet_length) begin
      if (packet_length == 5) begin
        finger_enabled[packet_words[0][27:26]][packet_words[0][25:18]] = packet_words[1][31];
        finger_user[packet_words[0][27:26]][packet_words[0][25:18]] = int'({packet_words[1][0], packet_words[2][31:27]});
      end

      // a USER packet clears the decided flags, so a later ACK decision of the same group may follow
      if (packet_length == 2)
        for (int group = 0; group < 16; group++)
          ack_seen.delete(((phase & 15) * 64 + int'(packet_words[0][25:20])) * 16 + group);
      packet_fill = 0;
    end
  endtask

  // A reset ends the packet in progress, so the searcher drops the words of it not yet taken and starts again
  // with a header.
  task automatic drop_rest();
    if (packet_fill > 0) begin
      drop_left = packet_length - packet_fill;
      held_valid = 1'b0;
    end
  endtask

  // The decoder parses afresh after a reset, and a FINGER header it cannot forward holds its two-word buffer
  // until the partition returns credits after its sweep.
  task automatic watch_word(logic [31:0] word);
    if (watch_counting) begin
      watch_words++;
    end else if (watch_skip > 0) begin
      watch_skip--;
    end else if (word[31:28] == 4'h1) begin
      watch_counting = 1'b1;
      watch_words = 1;
    end else if (word[31:28] == 4'h2) begin
      watch_skip = 1;
    end
    if (watch_words > 2)
      fail($sformatf("%0d words of a FINGER packet taken before any partition could return a credit", watch_words));
  endtask

  task automatic start_watch();
    packet_fill = 0;
    watch_active = 1'b1;
    watch_counting = 1'b0;
    watch_skip = 0;
    watch_words = 0;
  endtask

  // event list
  task automatic next_events();
    logic [63:0] entry;
    int opcode;
    int time_field;
    logic [31:0] argument;

    while (event_index < event_count && !core_reset_pending) begin
      entry = case_words[event_base + event_index];
      opcode = int'(entry[63:56]);
      time_field = int'(entry[55:32]);
      argument = entry[31:0];
      if (opcode == EVENT_END) begin
        event_index++;
        end_reached = 1'b1;
        end_time = time_field;
        break;
      end
      if (time_field != IMMEDIATE && (epoch != event_epoch || sample_time < time_field))
        break;
      if (opcode == EVENT_CORE_RESET && entry[31:16] != 16'd0 && core_in_reset)
        break;
      event_index++;
      case (opcode)
        EVENT_CFG: begin
          if (queue_tail - queue_head >= MAX_QUEUE)
            fail("configuration queue overflow in the bench");
          cfg_queue[queue_tail % MAX_QUEUE] = argument;
          queue_tail++;
        end
        EVENT_DEADLINE: begin
          deadline_target[deadline_tail % MAX_QUEUE] = queue_tail;
          deadline_time[deadline_tail % MAX_QUEUE] = int'(argument);
          deadline_epoch[deadline_tail % MAX_QUEUE] = event_epoch;
          deadline_tail++;
        end
        EVENT_CORE_RESET: begin
          core_reset_hold = int'(argument[15:0]);
          core_reset_target = reset_release_cycle + longint'(argument[31:16]);
          if (argument[31:16] == 16'd0)
            start_core_reset();
          else
            core_reset_pending = 1'b1;
        end
        EVENT_RADIO_RESET: begin
          close_phase();
          drop_rest();
          start_watch();
          radio_rst_n = 1'b0;
          radio_in_reset = 1'b1;
          radio_assert_cycle = cycle;
          partition_radio_cycle = -1;
          radio_release_pause = int'(argument[31:16]);
          radio_reset_hold = int'(argument[15:8]);
          radio_reset_phases = int'(argument[7:0]);
          event_epoch++;
          radio_reset_request = 1'b1;
        end
        EVENT_CORE_RESET_LATER: begin
          core_reset_hold = int'(argument[15:0]);
          core_reset_target = cycle + longint'(argument[31:16]);
          core_reset_pending = 1'b1;
        end
        EVENT_CUT: begin
          cut_target = queue_tail;
          cut_hold = int'(argument[15:0]);
        end
        EVENT_DEC_READY: ready_mode = int'(argument);
        EVENT_CFG_GAPS: gap_level = int'(argument);
        EVENT_CLOCK_PAUSE: begin
          pause_armed = 1'b1;
          pause_sample = time_field + int'(argument[7:0]);
          pause_edges = int'(argument[11:8]);
          pause_antenna = int'(argument[13:12]);
          pause_core = argument[14];
          pause_cycles = int'(argument[31:15]);
          pause_count = 0;
        end
        default: fail($sformatf("unknown event %016h", entry));
      endcase
    end
  endtask

  task automatic start_core_reset();
    close_phase();
    drop_rest();
    start_watch();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    core_reset_left = core_reset_hold;
    core_reset_pending = 1'b0;
  endtask

  task automatic close_phase();
    if (missing_required(phase, 1'b1) != 0)
      fail($sformatf("required decisions of phase %0d missing at its reset", phase));
    phase++;
  endtask

  // radio side: inputs change at the falling edge; the core side asserts the radio reset and this side
  // releases it
  task automatic radio_side();
    int edge_number;
    int first;

    forever begin
      @(negedge radio_clk);
      if (radio_reset_request) begin
        radio_reset_request = 1'b0;
        for (int i = 0; i < radio_reset_hold; i++) begin
          drive_junk(i);
          @(negedge radio_clk);
        end
        radio_rst_n = 1'b1;
        radio_in_reset = 1'b0;
        radio_release_cycle = cycle;
        edges_since_release = 0;
        for (int a = 0; a < 4; a++) begin
          strobe_edge[a] = (radio_reset_phases >> (2 * a)) & 3;
          sample_count[a] = 0;
        end
        edge_count = 0;
        sample_time = 0;
        epoch = event_epoch;

        // the clock may stay still from the release on, before the top's synchronizer has seen it
        if (radio_release_pause > 0)
          radio_hold_ns = real'(radio_release_pause) * core_ns;
      end
      if (radio_in_reset) begin
        drive_junk(edge_count);
      end else begin
        edge_number = edge_count + 1;
        for (int a = 0; a < 4; a++) begin
          first = strobe_edge[a] + 1;
          sample_strobe[a] = edge_number >= first && (edge_number - first) % 4 == 0;
          if (sample_strobe[a] && edge_number >= 3) begin
            sample_data[a] = sample_count[a] < length ? stream[a * length + sample_count[a]] : 16'($urandom);
            sample_count[a]++;
          end else begin
            sample_data[a] = 16'($urandom);
          end
        end
        sample_time = sample_count[0];
        if (pause_armed && sample_count[pause_antenna] >= pause_sample) begin
          if (pause_count == pause_edges) begin
            if (pause_core)
              core_hold_ns = real'(pause_cycles) * core_ns;
            else
              radio_hold_ns = real'(pause_cycles) * core_ns;
            pause_armed = 1'b0;
          end
          pause_count++;
        end
      end
      edge_count++;
    end
  endtask

  // samples taken at each rising edge; a partition leaves its radio reset at the second edge after the release
  task automatic radio_edges();
    forever begin
      @(posedge radio_clk);
      for (int a = 0; a < 4; a++)
        samples_taken[a] = sample_count[a];
      if (!radio_in_reset && partition_radio_cycle < 0) begin
        edges_since_release++;
        if (edges_since_release == 2)
          partition_radio_cycle = cycle;
      end
    end
  endtask

  task automatic drive_junk(int i);
    for (int a = 0; a < 4; a++) begin
      sample_strobe[a] = ((i + a) % 4) == 0;
      sample_data[a] = 16'($urandom);
    end
  endtask

  // core side: inputs change at the falling edge, and the outputs seen there are the ones that the next
  // rising edge samples, so every transfer is decided at the falling edge before it
  task automatic core_side();
    logic [31:0] held_decision;
    bit decision_held;
    bit in_reset;
    bit cfg_taken;
    longint released;

    decision_held = 1'b0;
    held_decision = 32'd0;
    cfg_taken = 1'b0;
    forever begin
      @(negedge core_clk);
      cycle++;

      if (cfg_taken) begin
        if (cut_watch) begin
          if (held_data != cut_first)
            fail($sformatf("word %08h taken after the reset, not the header %08h offered first", held_data,
                           cut_first));
          $display("reset between header and payload: first word after it taken %0d cycles after the release",
                   cycle - 1 - reset_release_cycle);
          cut_watch = 1'b0;
        end
        note_word_taken(held_data);
        queue_head++;
        held_valid = 1'b0;
        cfg_taken = 1'b0;

        // the reset comes before the payload can be offered, and the searcher drops it
        if (queue_head - 1 == cut_target && !core_in_reset) begin
          cut_target = -1;
          core_reset_hold = cut_hold;
          start_core_reset();
          if (drop_left == 0)
            fail("the reset between a header and its payload found no packet in progress");
          cut_reset = 1'b1;
          cuts_done++;
        end
      end

      if (core_in_reset) begin
        if (cut_reset && cycle > core_assert_cycle && cfg_ready)
          fail("cfg_ready high in the reset between a header and its payload");
        if (core_reset_left == 0) begin
          core_rst_n = 1'b1;
          core_in_reset = 1'b0;
          reset_release_cycle = cycle;
          cut_watch = cut_reset;
          cut_offered = 1'b0;
          cut_reset = 1'b0;
        end else begin
          core_reset_left--;
        end
      end

      // a reset timed in cycles from the release of the one before
      if (core_reset_pending && cycle >= core_reset_target)
        start_core_reset();
      next_events();
      if (watch_active && !core_in_reset && !radio_in_reset && partition_radio_cycle >= 0
          && cycle > (reset_release_cycle > partition_radio_cycle ? reset_release_cycle : partition_radio_cycle)
                     + PARTITION_SWEEP)
        watch_active = 1'b0;

      // drive for the next rising edge
      while (drop_left > 0 && queue_head < queue_tail) begin
        queue_head++;
        words_dropped++;
        drop_left--;
      end
      if (!held_valid && queue_head < queue_tail && int'($urandom % 256) >= gap_level) begin
        held_valid = 1'b1;
        held_data = cfg_queue[queue_head % MAX_QUEUE];
      end
      cfg_valid = held_valid;
      cfg_data = held_valid ? held_data : 32'($urandom);

      // after that reset a header is offered from the first cycle on and held until it is taken
      if (cut_watch) begin
        if (!cut_offered) begin
          if (!cfg_valid || core_in_reset)
            fail("no header offered in the first cycle after the reset between a header and its payload");
          cut_first = cfg_data;
          cut_offered = 1'b1;
        end else if (!cfg_valid || cfg_data != cut_first) begin
          fail("the first word after the reset was withdrawn before it was taken");
        end
      end
      case (ready_mode)
        0: dec_ready = 1'b0;
        1: dec_ready = 1'b1;
        2: dec_ready = !dec_ready;
        default: dec_ready = 1'($urandom);
      endcase

      // nothing moves in reset, nor through the top's sweep after it
      in_reset = core_in_reset || radio_in_reset;
      released = reset_release_cycle > radio_release_cycle ? reset_release_cycle : radio_release_cycle;
      if (core_in_reset && cycle > core_assert_cycle + 2 && (cfg_ready || dec_valid))
        fail("cfg_ready or dec_valid high in a core reset");
      if (radio_in_reset && cycle > radio_assert_cycle + RADIO_RESET_GRACE && (cfg_ready || dec_valid))
        fail("cfg_ready or dec_valid high in a radio reset");
      if (!in_reset && cycle <= released + TOP_SWEEP && cfg_ready)
        fail($sformatf("cfg_ready high %0d cycles after a reset ended", cycle - released));

      // decision port
      if (decision_held && !in_reset && (!dec_valid || dec_data != held_decision))
        fail($sformatf("decision %08h changed while dec_ready was low", held_decision));
      if (dec_valid && dec_ready && !in_reset)
        take_decision(dec_data);
      decision_held = dec_valid && !dec_ready && !in_reset;
      held_decision = dec_data;

      // configuration port
      cfg_taken = cfg_valid && cfg_ready && !in_reset;

      // deadlines
      while (deadline_head < deadline_tail
             && words_taken + words_dropped + int'(cfg_taken) >= deadline_target[deadline_head % MAX_QUEUE])
        deadline_head++;
      if (deadline_head < deadline_tail && deadline_epoch[deadline_head % MAX_QUEUE] == epoch && !radio_in_reset
          && sample_time > deadline_time[deadline_head % MAX_QUEUE])
        fail($sformatf("configuration word %0d not taken by sample %0d", deadline_target[deadline_head % MAX_QUEUE] - 1,
                       deadline_time[deadline_head % MAX_QUEUE]));

      // end of run
      if (end_reached && queue_head == queue_tail && !in_reset && missing_required(phase, 1'b0) == 0
          && !(drop_enabled && !drop_closed))
        finish_run();
      if (end_reached && epoch == event_epoch && sample_time >= end_time)
        fail($sformatf("%0d required decisions missing at the end", missing_required(phase, 1'b1)));
      if (real'($time) > watchdog_ns)
        fail("watchdog");
    end
  endtask

  task automatic finish_run();
    int busiest;
    int fingers;

    if (failed)
      return;
    if (figures_enabled) begin
      busiest = 0;
      for (int a = 0; a < 4; a++) begin
        fingers = 0;
        for (int f = 0; f < 256; f++)
          fingers += int'(finger_enabled[a][f]);
        if (fingers > busiest)
          busiest = fingers;
      end
      // a user's fingers are carried when its power-control decision for the measured group counts twelve
      // results per finger; lane occupancy is the configured chip work of the busiest partition
      $display("fingers carried: fingers of users whose group %0d decision counts 12 results per finger",
               measured_group);
      $display("lane occupancy: %0d fingers x 1.2288 Mchip/s over 2 lanes x 2 chips x 115 MHz", busiest);
      $display("FIGURE fingers_carried %0d", fingers_carried);
      $display("FIGURE lane_occupancy_pct %0.1f", real'(busiest) * 1.2288 * 100.0 / (2.0 * 2.0 * 115.0));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d decisions checked, %0d configuration words, %0d samples per antenna in epoch %0d",
             test_name, decisions_taken, words_taken, sample_time, epoch);
    if (words_dropped > 0)
      $display("%0d words of packets that a reset ended were dropped, %0d resets between a header and its payload",
               words_dropped, cuts_done);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    core_clk = 1'b0;
    radio_clk = 1'b0;
    core_rst_n = 1'b0;
    radio_rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_data = 32'd0;
    dec_ready = 1'b0;
    for (int a = 0; a < 4; a++) begin
      sample_data[a] = 16'd0;
      sample_strobe[a] = 1'b0;
      strobe_edge[a] = 0;
      sample_count[a] = 0;
      samples_taken[a] = 0;
      for (int f = 0; f < 256; f++) begin
        finger_user[a][f] = 0;
        finger_enabled[a][f] = 1'b0;
      end
    end
    sample_time = 0;
    epoch = 0;
    edge_count = 0;
    radio_reset_request = 1'b0;
    radio_reset_hold = 0;
    radio_reset_phases = 0;
    radio_release_pause = 0;
    radio_in_reset = 1'b1;
    radio_release_cycle = -1;
    edges_since_release = 0;
    partition_radio_cycle = -1;
    radio_hold_ns = 0.0;
    core_hold_ns = 0.0;
    pause_armed = 1'b0;
    pause_sample = 0;
    pause_edges = 0;
    pause_antenna = 0;
    pause_core = 1'b0;
    pause_cycles = 0;
    pause_count = 0;
    watch_active = 1'b1;
    watch_counting = 1'b0;
    watch_skip = 0;
    watch_words = 0;
    cycle = 0;
    phase = 0;
    event_index = 0;
    event_epoch = 0;
    queue_head = 0;
    queue_tail = 0;
    words_taken = 0;
    words_dropped = 0;
    drop_left = 0;
    cut_target = -1;
    cut_hold = 0;
    cut_reset = 1'b0;
    cut_watch = 1'b0;
    cut_offered = 1'b0;
    cut_first = 32'd0;
    cuts_done = 0;
    deadline_head = 0;
    deadline_tail = 0;
    ready_mode = 1;
    gap_level = 0;
    core_in_reset = 1'b1;
    core_reset_left = 1 << 30;
    core_reset_hold = 0;
    core_reset_pending = 1'b0;
    core_reset_target = 0;
    reset_release_cycle = 0;
    radio_assert_cycle = 0;
    core_assert_cycle = 0;
    held_valid = 1'b0;
    held_data = 32'd0;
    end_reached = 1'b0;
    end_time = 0;
    drop_members = 0;
    drop_received = 0;
    drop_closed = 1'b0;
    decisions_taken = 0;
    failed = 1'b0;
    packet_fill = 0;
    packet_length = 0;
    fingers_carried = 0;

    load_case();
    if (!failed)
      synthesize();
    for (int i = 0; i < expect_count; i++)
      drop_members += int'(expect_word[i][46]);
  end

  // the setup above takes no time, so everything below starts after it; the radio side may hold either clock
  // low before its next rising edge
  initial begin
    #1;
    forever begin
      #(core_ns / 2.0);
      if (core_hold_ns > 0.0) begin
        #(core_hold_ns);
        core_hold_ns = 0.0;
      end
      core_clk = 1'b1;
      #(core_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1;
    forever begin
      #(radio_ns / 2.0);
      if (radio_hold_ns > 0.0) begin
        #(radio_hold_ns);
        radio_hold_ns = 0.0;
      end
      radio_clk = 1'b1;
      #(radio_ns / 2.0);
      radio_clk = 1'b0;
    end
  end

  initial begin
    #1;
    radio_edges();
  end

  initial begin
    #1;
    radio_side();
  end

  initial begin
    #1;
    core_side();
  end

  // both resets held for a few radio cycles, the radio one released first
  initial begin
    #1;
    repeat (6) @(negedge radio_clk);
    radio_reset_phases = int'(case_words[10][7:0]);
    radio_reset_hold = 0;
    radio_reset_request = 1'b1;
    repeat (2) @(negedge radio_clk);
    core_reset_left = 0;
  end

endmodule

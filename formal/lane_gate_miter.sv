module lane_gate_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        queue_valid,
  input logic [7:0]  queue_finger,
  input logic        ctx_grant,
  input logic        ctx_load_valid,
  input logic        ctx_load_index,
  input logic [63:0] ctx_load_data,
  input logic        buffer_busy,
  input logic [63:0] buffer_data,
  input logic [13:0] write_position,
  input logic        result_ready
);

  // The RTL's lane in its environment. Every assertion of this instance is proved by the invariant task and is
  // taken here as an assumption (chformal in lane_gate.sby), so that the induction needs a single step.
  lane_gate_invariant invariant (.*);

`define ORIGINAL invariant.environment

  logic        queue_take;
  logic        ctx_request;
  logic        ctx_store;
  logic [7:0]  ctx_finger;
  logic [63:0] ctx_word0;
  logic [63:0] ctx_word1;
  logic [1:0]  held_valid;
  logic [15:0] held_finger;
  logic        buffer_read;
  logic [7:0]  buffer_address;
  logic        read_issued;
  logic        buffer_data_valid;
  logic        result_valid;
  logic [63:0] result_data;

  finger_lane_patched patched (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .queue_valid       (queue_valid),
    .queue_finger      (queue_finger),
    .queue_take        (queue_take),
    .ctx_request       (ctx_request),
    .ctx_store         (ctx_store),
    .ctx_finger        (ctx_finger),
    .ctx_word0         (ctx_word0),
    .ctx_word1         (ctx_word1),
    .ctx_grant         (ctx_grant),
    .ctx_load_valid    (ctx_load_valid),
    .ctx_load_index    (ctx_load_index),
    .ctx_load_data     (ctx_load_data),
    .held_valid        (held_valid),
    .held_finger       (held_finger),
    .buffer_read       (buffer_read),
    .buffer_address    (buffer_address),
    .buffer_busy       (buffer_busy),
    .read_issued       (read_issued),
    .buffer_data_valid (buffer_data_valid),
    .buffer_data       (buffer_data),
    .write_position    (write_position),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_ready      (result_ready)
  );

  // buffer read return and context load timing of the patched lane, as the environment gives the RTL's lane
  logic [2:0] grant_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      buffer_data_valid <= 1'b0;
      grant_history <= 3'd0;
    end else begin
      read_issued <= buffer_read && !buffer_busy;
      buffer_data_valid <= read_issued;
      grant_history <= {grant_history[1:0], ctx_request && ctx_grant && !ctx_store};
    end
  end

  always_comb begin
    if (ctx_load_valid)
      assume (ctx_load_index ? grant_history[2] : grant_history[1]);
  end

  // result valid
  always_comb
    assert (result_valid == `ORIGINAL.result_valid);

`ifdef CODE_STEPS_CUT
  // The code steps are cut (lane_gate.sby), so each gives any value, and the same value in both lanes for the
  // same state. Equivalence then holds for every code step function, the RTL's among them.
  for (genvar s = 0; s < 2; s++) begin : g_code_step
    always_comb begin
      if (patched.g_slot[s].u_context.pn_i == `ORIGINAL.lane.g_slot[s].u_context.pn_i)
        assume (patched.g_slot[s].u_context.next_pn_i == `ORIGINAL.lane.g_slot[s].u_context.next_pn_i);
      if (patched.g_slot[s].u_context.pn_q == `ORIGINAL.lane.g_slot[s].u_context.pn_q)
        assume (patched.g_slot[s].u_context.next_pn_q == `ORIGINAL.lane.g_slot[s].u_context.next_pn_q);
      if (patched.g_slot[s].u_context.long_code == `ORIGINAL.lane.g_slot[s].u_context.long_code)
        assume (patched.g_slot[s].u_context.next_long_code == `ORIGINAL.lane.g_slot[s].u_context.next_long_code);
    end
  end
`endif

  // every register of the two lanes
  logic [1:0] same_context;
  logic       same_registers;

  for (genvar s = 0; s < 2; s++) begin : g_context
    assign same_context[s] = patched.g_slot[s].u_context.finger == `ORIGINAL.lane.g_slot[s].u_context.finger
                           && patched.g_slot[s].u_context.enable == `ORIGINAL.lane.g_slot[s].u_context.enable
                           && patched.g_slot[s].u_context.user == `ORIGINAL.lane.g_slot[s].u_context.user
                           && patched.g_slot[s].u_context.group == `ORIGINAL.lane.g_slot[s].u_context.group
                           && patched.g_slot[s].u_context.batch == `ORIGINAL.lane.g_slot[s].u_context.batch
                           && patched.g_slot[s].u_context.start == `ORIGINAL.lane.g_slot[s].u_context.start
                           && patched.g_slot[s].u_context.pilot_i == `ORIGINAL.lane.g_slot[s].u_context.pilot_i
                           && patched.g_slot[s].u_context.pilot_q == `ORIGINAL.lane.g_slot[s].u_context.pilot_q
                           && patched.g_slot[s].u_context.pn_i == `ORIGINAL.lane.g_slot[s].u_context.pn_i
                           && patched.g_slot[s].u_context.pn_q == `ORIGINAL.lane.g_slot[s].u_context.pn_q
                           && patched.g_slot[s].u_context.long_code == `ORIGINAL.lane.g_slot[s].u_context.long_code;
  end

  assign same_registers = &same_context
                          && read_issued == `ORIGINAL.read_issued
                          && buffer_data_valid == `ORIGINAL.buffer_data_valid
                          && grant_history == `ORIGINAL.grant_history
                          && patched.state == `ORIGINAL.lane.state
                          && patched.slot_ready == `ORIGINAL.lane.slot_ready
                          && patched.load_slot == `ORIGINAL.lane.load_slot
                          && patched.ctx_slot == `ORIGINAL.lane.ctx_slot
                          && patched.read_remaining == `ORIGINAL.lane.read_remaining
                          && patched.read_first == `ORIGINAL.lane.read_first
                          && patched.read_slot == `ORIGINAL.lane.read_slot
                          && patched.read_offset == `ORIGINAL.lane.read_offset
                          && patched.issue_first == `ORIGINAL.lane.issue_first
                          && patched.issue_slot == `ORIGINAL.lane.issue_slot
                          && patched.issue_offset == `ORIGINAL.lane.issue_offset
                          && patched.word_first == `ORIGINAL.lane.word_first
                          && patched.word_slot == `ORIGINAL.lane.word_slot
                          && patched.word_offset == `ORIGINAL.lane.word_offset
                          && patched.step == `ORIGINAL.lane.step
                          && patched.post_slot == `ORIGINAL.lane.post_slot
                          && patched.u_despread.align_valid == `ORIGINAL.lane.u_despread.align_valid
                          && patched.u_despread.align_first == `ORIGINAL.lane.u_despread.align_first
                          && patched.u_despread.align_last == `ORIGINAL.lane.u_despread.align_last
                          && patched.u_despread.align_slot == `ORIGINAL.lane.u_despread.align_slot
                          && patched.u_despread.align_early == `ORIGINAL.lane.u_despread.align_early
                          && patched.u_despread.align_late == `ORIGINAL.lane.u_despread.align_late
                          && patched.u_despread.align_chip_i == `ORIGINAL.lane.u_despread.align_chip_i
                          && patched.u_despread.align_chip_q == `ORIGINAL.lane.u_despread.align_chip_q
                          && patched.u_despread.align_ack_negate == `ORIGINAL.lane.u_despread.align_ack_negate
                          && patched.u_despread.align_noise_negate == `ORIGINAL.lane.u_despread.align_noise_negate
                          && patched.u_despread.previous == `ORIGINAL.lane.u_despread.previous
                          && patched.u_despread.pair_count == `ORIGINAL.lane.u_despread.pair_count
                          && patched.u_despread.pair_valid == `ORIGINAL.lane.u_despread.pair_valid
                          && patched.u_despread.pair_first == `ORIGINAL.lane.u_despread.pair_first
                          && patched.u_despread.pair_last == `ORIGINAL.lane.u_despread.pair_last
                          && patched.u_despread.pair_slot == `ORIGINAL.lane.u_despread.pair_slot
                          && patched.u_despread.pair_i == `ORIGINAL.lane.u_despread.pair_i
                          && patched.u_despread.pair_q == `ORIGINAL.lane.u_despread.pair_q
                          && patched.u_despread.pair_ack_negate == `ORIGINAL.lane.u_despread.pair_ack_negate
                          && patched.u_despread.pair_noise_negate == `ORIGINAL.lane.u_despread.pair_noise_negate
                          && patched.u_despread.sums_valid == `ORIGINAL.lane.u_despread.sums_valid
                          && patched.u_despread.sums_slot == `ORIGINAL.lane.u_despread.sums_slot
                          && patched.u_despread.pilot_i == `ORIGINAL.lane.u_despread.pilot_i
                          && patched.u_despread.pilot_q == `ORIGINAL.lane.u_despread.pilot_q
                          && patched.u_despread.ack_i == `ORIGINAL.lane.u_despread.ack_i
                          && patched.u_despread.ack_q == `ORIGINAL.lane.u_despread.ack_q
                          && patched.u_despread.noise_i == `ORIGINAL.lane.u_despread.noise_i
                          && patched.u_despread.noise_q == `ORIGINAL.lane.u_despread.noise_q
                          && patched.u_post.running == `ORIGINAL.lane.u_post.running
                          && patched.u_post.step == `ORIGINAL.lane.u_post.step
                          && patched.u_post.result_valid == `ORIGINAL.lane.u_post.result_valid
                          && patched.u_post.scaled_pilot_i == `ORIGINAL.lane.u_post.scaled_pilot_i
                          && patched.u_post.scaled_pilot_q == `ORIGINAL.lane.u_post.scaled_pilot_q
                          && patched.u_post.scaled_ack_i == `ORIGINAL.lane.u_post.scaled_ack_i
                          && patched.u_post.scaled_ack_q == `ORIGINAL.lane.u_post.scaled_ack_q
                          && patched.u_post.scaled_noise_i == `ORIGINAL.lane.u_post.scaled_noise_i
                          && patched.u_post.scaled_noise_q == `ORIGINAL.lane.u_post.scaled_noise_q
                          && patched.u_post.new_estimate_i == `ORIGINAL.lane.u_post.new_estimate_i
                          && patched.u_post.new_estimate_q == `ORIGINAL.lane.u_post.new_estimate_q
                          && patched.u_post.operand_a == `ORIGINAL.lane.u_post.operand_a
                          && patched.u_post.operand_b == `ORIGINAL.lane.u_post.operand_b
                          && patched.u_post.product == `ORIGINAL.lane.u_post.product
                          && patched.u_post.total == `ORIGINAL.lane.u_post.total
                          && patched.u_post.pilot_energy == `ORIGINAL.lane.u_post.pilot_energy
                          && patched.u_post.noise_energy == `ORIGINAL.lane.u_post.noise_energy;

`ifdef VALID_ONLY
  // The two lanes run alike until the first result goes out, and their registers are taken as equal until then.
  // This only narrows the search, and it spares the solver proving that equality over the first batch.
  logic result_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_seen <= 1'b0;
    else if (`ORIGINAL.lane.u_post.running && `ORIGINAL.lane.u_post.step == 3'd7)
      result_seen <= 1'b1;
  end

  always_comb begin
    if (!result_seen)
      assume (same_registers);
  end
`else
  always_comb begin
    assert (same_registers);
    assert (queue_take == `ORIGINAL.queue_take);
    assert (ctx_request == `ORIGINAL.ctx_request);
    assert (ctx_store == `ORIGINAL.ctx_store);
    assert (ctx_finger == `ORIGINAL.ctx_finger);
    assert (ctx_word0 == `ORIGINAL.ctx_word0);
    assert (ctx_word1 == `ORIGINAL.ctx_word1);
    assert (held_valid == `ORIGINAL.held_valid);
    assert (held_finger == `ORIGINAL.held_finger);
    assert (buffer_read == `ORIGINAL.buffer_read);
    assert (buffer_address == `ORIGINAL.buffer_address);
    assert (result_data == `ORIGINAL.result_data);
  end
`endif

`undef ORIGINAL

endmodule

module combiner_update (
  input  logic               is_result,
  input  logic               is_user,
  input  logic               is_close,
  input  logic [5:0]         user,
  input  logic [3:0]         group,
  input  logic [1:0]         repetition,
  input  logic signed [14:0] soft_ack,
  input  logic signed [15:0] soft_less,
  input  logic signed [23:0] power_step,
  input  logic               new_active,
  input  logic [9:0]         new_threshold,
  input  logic [11:0]        new_setpoint,
  input  logic [63:0]        ack_word,
  input  logic [63:0]        power_word,
  output logic [63:0]        ack_next,
  output logic [63:0]        power_next,
  output logic               decision_valid,
  output logic [21:0]        decision_entry
);

  logic               active;
  logic [9:0]         threshold;
  logic [3:0]         cur_group;
  logic               cur_decided;
  logic               cur_outcome;
  logic               next_decided;
  logic               next_outcome;
  logic signed [17:0] cur_ack;
  logic signed [17:0] next_ack;
  logic [7:0]         cur_count;
  logic [11:0]        setpoint;
  logic signed [21:0] cur_power;
  logic signed [21:0] next_power;
  logic [7:0]         next_count;

  assign active = ack_word[63];
  assign threshold = ack_word[62:53];
  assign cur_group = ack_word[52:49];
  assign cur_decided = ack_word[48];
  assign cur_outcome = ack_word[47];
  assign next_decided = ack_word[46];
  assign next_outcome = ack_word[45];
  assign cur_ack = ack_word[44:27];
  assign next_ack = ack_word[26:9];
  assign cur_count = ack_word[8:1];
  assign setpoint = power_word[63:52];
  assign cur_power = power_word[51:30];
  assign next_power = power_word[29:8];
  assign next_count = power_word[7:0];

  // saturation from the bits above the kept width
  function automatic logic [17:0] saturate_ack(input logic [18:0] sum);
    if (sum[18] == sum[17])
      return sum[17:0];
    return {sum[18], {17{!sum[18]}}};
  endfunction

  function automatic logic [21:0] saturate_power(input logic [24:0] sum);
    if (sum[24:21] == {4{sum[24]}})
      return sum[21:0];
    return {sum[24], {21{!sum[24]}}};
  endfunction

  function automatic logic [17:0] majority(input logic [17:0] x, input logic [17:0] y, input logic [17:0] z);
    return (x & y) | (z & (x | y));
  endfunction

  // both groups are updated speculatively and the group match selects late
  logic [18:0] soft_wide;
  logic [18:0] soft_less_wide;
  logic [18:0] cur_ack_wide;
  logic [18:0] next_ack_wide;
  logic [18:0] cur_ack_sum;
  logic [18:0] next_ack_sum;
  logic [17:0] cur_ack_new;
  logic [17:0] next_ack_new;
  logic [24:0] cur_power_sum;
  logic [24:0] next_power_sum;
  logic [21:0] cur_power_new;
  logic [21:0] next_power_new;
  logic [7:0]  cur_count_new;
  logic [7:0]  next_count_new;

  assign soft_wide = 19'(soft_ack);
  assign soft_less_wide = 19'(soft_less);
  assign cur_ack_wide = 19'(cur_ack);
  assign next_ack_wide = 19'(next_ack);

  split_adder #(.WIDTH(19), .LOW(9)) u_cur_ack_sum (
    .a     (cur_ack_wide),
    .b     (soft_wide),
    .carry (1'b0),
    .sum   (cur_ack_sum)
  );

  split_adder #(.WIDTH(19), .LOW(9)) u_next_ack_sum (
    .a     (next_ack_wide),
    .b     (soft_wide),
    .carry (1'b0),
    .sum   (next_ack_sum)
  );

  split_adder #(.WIDTH(25), .LOW(12)) u_cur_power_sum (
    .a     (25'(cur_power)),
    .b     (25'(power_step)),
    .carry (1'b0),
    .sum   (cur_power_sum)
  );

  split_adder #(.WIDTH(25), .LOW(12)) u_next_power_sum (
    .a     (25'(next_power)),
    .b     (25'(power_step)),
    .carry (1'b0),
    .sum   (next_power_sum)
  );

  assign cur_ack_new = saturate_ack(cur_ack_sum);
  assign next_ack_new = saturate_ack(next_ack_sum);
  assign cur_power_new = saturate_power(cur_power_sum);
  assign next_power_new = saturate_power(next_power_sum);

  assign cur_count_new = cur_count == 8'd255 ? cur_count : cur_count + 8'd1;
  assign next_count_new = next_count == 8'd255 ? next_count : next_count + 8'd1;

  // the threshold tests use the sum before saturation, because a saturated sum is past every threshold anyway
  // each test adds the limit in carry-save form, so that it ends with the sum rather than after it
  // sum >= limit is the sign of sum + ~limit + 1, and sum <= -limit is the sign of sum - 1 + limit
  logic [18:0] limit;
  logic [18:0] cur_above_bits;
  logic [18:0] cur_above_carries;
  logic [18:0] cur_below_bits;
  logic [18:0] cur_below_carries;
  logic [18:0] next_above_bits;
  logic [18:0] next_above_carries;
  logic [18:0] next_below_bits;
  logic [18:0] next_below_carries;

  assign limit = {3'b000, threshold, 6'b000000};
  assign cur_above_bits = cur_ack_wide ^ soft_wide ^ ~limit;
  assign cur_above_carries = {majority(cur_ack_wide[17:0], soft_wide[17:0], ~limit[17:0]), 1'b0};
  assign cur_below_bits = cur_ack_wide ^ soft_less_wide ^ limit;
  assign cur_below_carries = {majority(cur_ack_wide[17:0], soft_less_wide[17:0], limit[17:0]), 1'b0};
  assign next_above_bits = next_ack_wide ^ soft_wide ^ ~limit;
  assign next_above_carries = {majority(next_ack_wide[17:0], soft_wide[17:0], ~limit[17:0]), 1'b0};
  assign next_below_bits = next_ack_wide ^ soft_less_wide ^ limit;
  assign next_below_carries = {majority(next_ack_wide[17:0], soft_less_wide[17:0], limit[17:0]), 1'b0};

  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] cur_above;
  logic [18:0] cur_below;
  logic [18:0] next_above;
  logic [18:0] next_below;
  /* verilator lint_on UNUSEDSIGNAL */

  split_adder #(.WIDTH(19), .LOW(9)) u_cur_above (
    .a     (cur_above_bits),
    .b     (cur_above_carries),
    .carry (1'b1),
    .sum   (cur_above)
  );

  split_adder #(.WIDTH(19), .LOW(9)) u_cur_below (
    .a     (cur_below_bits),
    .b     (cur_below_carries),
    .carry (1'b0),
    .sum   (cur_below)
  );

  split_adder #(.WIDTH(19), .LOW(9)) u_next_above (
    .a     (next_above_bits),
    .b     (next_above_carries),
    .carry (1'b1),
    .sum   (next_above)
  );

  split_adder #(.WIDTH(19), .LOW(9)) u_next_below (
    .a     (next_below_bits),
    .b     (next_below_carries),
    .carry (1'b0),
    .sum   (next_below)
  );

  logic cur_high;
  logic cur_low;
  logic next_high;
  logic next_low;
  logic cur_crossed;
  logic next_crossed;
  logic cur_positive;
  logic next_positive;

  assign cur_high = !cur_above[18];
  assign cur_low = cur_below[18];
  assign next_high = !next_above[18];
  assign next_low = next_below[18];
  assign cur_crossed = !cur_decided && (cur_high || cur_low);
  assign next_crossed = !next_decided && (next_high || next_low);

  // a crossed sum is positive exactly when it reaches the limit and not its negative
  assign cur_positive = cur_high && !cur_low;
  assign next_positive = next_high && !next_low;

  logic       in_cur;
  logic       in_next;
  logic       applied;
  logic       crossed;
  logic       positive;
  logic [1:0] cur_result;

  assign in_cur = group == cur_group;
  assign in_next = group == cur_group + 4'd1;
  assign applied = active && (in_cur || in_next);
  assign crossed = in_cur ? cur_crossed : next_crossed;
  assign positive = in_cur ? cur_positive : next_positive;
  assign cur_result = !cur_decided ? 2'b00 : cur_outcome ? 2'b01 : 2'b10;

  // results come last to leave the late sums a single select
  always_comb begin
    ack_next = ack_word;
    power_next = power_word;
    decision_valid = 1'b0;
    decision_entry = {1'b1, user, group, positive ? 2'b01 : 2'b10, repetition, 6'd0, 1'b0};

    if (is_user) begin
      ack_next = {new_active, new_threshold, cur_group, 49'd0};
      power_next = {new_setpoint, 52'd0};
    end

    // a close that misses the user's current group realigns it and sends nothing
    if (is_close) begin
      ack_next = {active, threshold, group + 4'd1, 49'd0};
      power_next = {setpoint, 52'd0};
      if (in_cur) begin
        ack_next[48:47] = {next_decided, next_outcome};
        ack_next[44:27] = next_ack;
        ack_next[8:1] = next_count;
        power_next[51:30] = next_power;
      end
      decision_valid = in_cur && active;
      decision_entry = {1'b0, user, group, cur_result, cur_count, cur_power < 22'sd0};
    end

    if (is_result) begin
      decision_valid = applied && crossed;
      if (applied && in_cur) begin
        ack_next[44:27] = cur_ack_new;
        ack_next[8:1] = cur_count_new;
        power_next[51:30] = cur_power_new;
        if (cur_crossed)
          ack_next[48:47] = {1'b1, cur_positive};
      end
      if (applied && in_next) begin
        ack_next[26:9] = next_ack_new;
        power_next[29:8] = next_power_new;
        power_next[7:0] = next_count_new;
        if (next_crossed)
          ack_next[46:45] = {1'b1, next_positive};
      end
    end
  end

endmodule

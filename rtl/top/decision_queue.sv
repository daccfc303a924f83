module decision_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decision_valid,
  input  logic [21:0] decision_entry,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  input  logic        dec_ready
);

  // an entry is {ack, overflow, user, group, outcome, bits 16:9, bit 0}, the other bits follow from these
  logic [22:0] entry [128];
  logic [6:0]  write_index;
  logic [15:0] following_low;
  logic [7:0]  following_high;
  logic [7:0]  count;
  logic [7:0]  count_after_push;
  logic        overflow;
  logic        accept;
  logic        leave;
  logic [22:0] incoming;
  logic [22:0] following;
  logic [23:0] shown;

  assign accept = decision_valid && count != 8'd128;
  assign leave = dec_valid && dec_ready;
  assign incoming = {decision_entry[21], overflow, decision_entry[20:0]};
  assign count_after_push = count + 8'(accept);

  // the index of the entry after the head is held as two one-hot rings, low and high bits, because a binary
  // index would drive some 3,000 multiplexer inputs across the array
  always_comb begin
    following = 23'd0;
    for (int i = 0; i < 128; i++)
      following = following | (entry[i] & {23{following_low[i % 16] && following_high[i / 16]}});
  end

  always_ff @(posedge clk) begin
    if (accept)
      entry[write_index] <= incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 7'd0;
      following_low <= 16'd2;
      following_high <= 8'd1;
      count <= 8'd0;
      overflow <= 1'b0;
    end else begin
      if (accept)
        write_index <= write_index + 7'd1;
      if (leave) begin
        following_low <= {following_low[14:0], following_low[15]};
        if (following_low[15])
          following_high <= {following_high[6:0], following_high[7]};
      end
      count <= leave ? count_after_push - 8'd1 : count_after_push;
      if (decision_valid)
        overflow <= !accept;
    end
  end

  // output register, a copy of the entry at the head, where the late dec_ready only enables the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      shown <= 24'd0;
    end else if (!dec_valid || dec_ready) begin
      if (!dec_valid || count == 8'd1) begin
        dec_valid <= accept;
        if (accept)
          shown <= {incoming[22], !incoming[22], incoming[21:0]};
      end else begin
        shown <= {following[22], !following[22], following[21:0]};
      end
    end
  end

  assign dec_data = {shown[23:1], 8'd0, shown[0]};

endmodule

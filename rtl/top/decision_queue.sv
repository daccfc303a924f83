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
  logic [6:0]  read_index;
  logic [6:0]  read_index_next;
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
  assign read_index_next = read_index + 7'd1;
  assign following = entry[read_index_next];
  assign count_after_push = count + 8'(accept);

  always_ff @(posedge clk) begin
    if (accept)
      entry[write_index] <= incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 7'd0;
      read_index <= 7'd0;
      count <= 8'd0;
      overflow <= 1'b0;
    end else begin
      if (accept)
        write_index <= write_index + 7'd1;
      if (leave)
        read_index <= read_index_next;
      count <= leave ? count_after_push - 8'd1 : count_after_push;
      if (decision_valid)
        overflow <= !accept;
    end
  end

  // output register, a copy of the entry at the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      shown <= 24'd0;
    end else begin
      if (!dec_valid || (leave && count == 8'd1)) begin
        dec_valid <= accept;
        if (accept)
          shown <= {incoming[22], !incoming[22], incoming[21:0]};
      end else if (leave) begin
        shown <= {following[22], !following[22], following[21:0]};
      end
    end
  end

  assign dec_data = {shown[23:1], 8'd0, shown[0]};

endmodule

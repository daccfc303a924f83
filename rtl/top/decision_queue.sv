module decision_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decision_valid,
  input  logic [21:0] decision_entry,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  input  logic        scan_en
);

  // an entry is {ack, overflow, user, group, outcome, bits 16:9, bit 0}, the other bits follow from these
  // packed, because each word has its own clock gate and an inferred memory takes one write clock
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0][22:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [6:0]  write_index;
  logic [15:0] write_low;
  logic [7:0]  write_high;
  logic        write_clk;
  logic        write_high_clk;
  logic [15:0] next_low;
  logic [7:0]  next_high;
  logic [7:0]  count;
  logic [7:0]  count_next;
  logic [7:0]  count_after_push;
  logic [7:0]  held_after_leave;
  logic        overflow;
  logic        room;
  logic        accept;
  logic        leave;
  logic        load_incoming;
  logic        load_next;
  logic        advance;
  logic        write_at_next;
  logic        settled;
  logic [22:0] incoming;
  // packed, so that the group registers keep one name each from the RTL to the netlist
  logic [7:0][22:0] group_choice;
  logic [7:0][22:0] group_entry;
  logic [22:0] next_entry;
  logic [23:0] shown;

  // room is a registered copy of count != 128, so that the gate enables start at flops
  assign accept = decision_valid && room;
  assign leave = dec_valid && dec_ready;
  assign incoming = {decision_entry[21], overflow, decision_entry[20:0]};
  assign count_after_push = count + 8'(accept);
  assign count_next = leave ? count_after_push - 8'd1 : count_after_push;
  assign held_after_leave = count - 8'(leave);

  // The slot of the next entry to show is held as two one-hot rings, low and high bits, because a binary index
  // would drive some 3,000 multiplexer inputs across the array. The entry is read in two steps, a registered
  // choice within each group of 16 by the low ring, then a choice among the 8 groups by the high ring, because one
  // 128-way choice missed the clock once routed. The registered choice is stale for one cycle after the rings move
  // or its entry is written, and the output register then waits for it.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_choice[g] = 23'd0;
      for (int j = 0; j < 16; j++)
        group_choice[g] = group_choice[g] | (entry[16 * g + j] & {23{next_low[j]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++)
      group_entry[g] <= group_choice[g];
  end

  always_comb begin
    next_entry = 23'd0;
    for (int g = 0; g < 8; g++)
      next_entry = next_entry | (group_entry[g] & {23{next_high[g]}});
  end

  // the output register is free when empty or taken at this edge
  assign load_incoming = (!dec_valid || dec_ready) && held_after_leave == 8'd0 && accept;
  assign load_next = (!dec_valid || dec_ready) && held_after_leave != 8'd0 && settled;
  assign advance = load_incoming || load_next;
  assign write_at_next = accept && next_low[write_index[3:0]] && next_high[write_index[6:4]];

  // The write slot is also held as two one-hot rings, like the slot to show, so that each word's gate enable is
  // a single AND of flops. The ring gates also open while reset is asserted, because a simulation whose reset is
  // low from the start applies it only at a clock edge.
  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 7'd0;
      write_low <= 16'd1;
    end else begin
      write_index <= write_index + 7'd1;
      write_low <= {write_low[14:0], write_low[15]};
    end
  end

  clock_gate u_gate_write_high (
    .clk         (clk),
    .enable      ((accept && write_low[15]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_high_clk)
  );

  always_ff @(posedge write_high_clk or negedge rst_n) begin
    if (!rst_n)
      write_high <= 8'd1;
    else
      write_high <= {write_high[6:0], write_high[7]};
  end

  // queue words
  for (genvar w = 0; w < 128; w++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (accept && write_low[w % 16] && write_high[w / 16]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry[w] <= incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_low <= 16'd1;
      next_high <= 8'd1;
      count <= 8'd0;
      room <= 1'b1;
      overflow <= 1'b0;
      settled <= 1'b0;
    end else begin
      if (advance) begin
        next_low <= {next_low[14:0], next_low[15]};
        if (next_low[15])
          next_high <= {next_high[6:0], next_high[7]};
      end
      count <= count_next;
      room <= count_next != 8'd128;
      if (decision_valid)
        overflow <= !accept;
      settled <= !advance && !write_at_next;
    end
  end

  // output register, a copy of the entry at the head, where the late dec_ready only enables the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      shown <= 24'd0;
    end else if (!dec_valid || dec_ready) begin
      dec_valid <= load_incoming || load_next;
      if (load_incoming)
        shown <= {incoming[22], !incoming[22], incoming[21:0]};
      else if (load_next)
        shown <= {next_entry[22], !next_entry[22], next_entry[21:0]};
    end
  end

  assign dec_data = {shown[23:1], 8'd0, shown[0]};

endmodule

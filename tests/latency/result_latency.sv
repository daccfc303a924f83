module result_latency (
  input logic        clock,
  input logic        reset_n,
  input logic [3:0]  valid,
  input logic [63:0] data [4],
  input logic        ack_enable,
  input logic        ack_write,
  input logic [5:0]  ack_address,
  input logic        power_enable,
  input logic        power_write,
  input logic [5:0]  power_address
);

  localparam int BEFORE = 8;
  localparam int AFTER = 12;
  localparam int LIMIT = 6;
  localparam int DEPTH = 32;

  // what each edge saw, before the edge's own updates
  logic [3:0]  edge_valid [DEPTH];
  logic [63:0] edge_data [DEPTH][4];
  bit          edge_reset [DEPTH];
  int          edge_access [DEPTH][2];
  logic [5:0]  edge_address [DEPTH][2];

  longint edge_number = 0;
  int results_seen = 0;
  int isolated = 0;
  int largest = -1;
  int smallest = -1;

  localparam int IDLE = 0;
  localparam int READ = 1;
  localparam int WRITE = 2;

  function automatic int access_kind(logic enable, logic write);
    return enable !== 1'b1 ? IDLE : write === 1'b1 ? WRITE : READ;
  endfunction

  function automatic int slot(longint number);
    return int'(number % DEPTH);
  endfunction

  // A result launched at edge L is judged once edge L + AFTER is recorded. It meets no other request when no
  // other word leaves a partition from L - BEFORE to L + LIMIT - 1, the core reset is high throughout, neither
  // memory is accessed from L - 3 to L, and from then to its write each memory sees exactly one read and one
  // write, both to its user.
  task automatic judge(longint launch);
    int antenna;
    logic [5:0] user;
    longint written [2];
    int reads [2];
    int writes [2];
    int latency;
    bit stranger;

    antenna = -1;
    for (int a = 0; a < 4; a++)
      if (edge_valid[slot(launch)][a] === 1'b1)
        antenna = antenna < 0 ? a : 4;
    if (antenna < 0 || antenna > 3 || edge_data[slot(launch)][antenna][63:62] !== 2'b01)
      return;
    user = edge_data[slot(launch)][antenna][61:56];

    for (longint e = launch - BEFORE; e <= launch + AFTER; e++) begin
      if (!edge_reset[slot(e)])
        return;
      if (e != launch && e <= launch + LIMIT - 1 && edge_valid[slot(e)] !== 4'd0)
        return;
    end

    for (int m = 0; m < 2; m++) begin
      written[m] = -1;
      for (longint e = launch + 1; e <= launch + AFTER && written[m] < 0; e++)
        if (edge_access[slot(e)][m] == WRITE && edge_address[slot(e)][m] == user)
          written[m] = e;
    end

    stranger = 1'b0;
    for (int m = 0; m < 2; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      for (longint e = launch - 3; e <= (written[m] < 0 ? launch + AFTER : written[m]); e++) begin
        if (edge_access[slot(e)][m] != IDLE && (e <= launch || edge_address[slot(e)][m] != user))
          stranger = 1'b1;
        reads[m] += int'(edge_access[slot(e)][m] == READ);
        writes[m] += int'(edge_access[slot(e)][m] == WRITE);
      end
      if (reads[m] > 1 || writes[m] > 1)
        stranger = 1'b1;
    end
    if (stranger)
      return;

    isolated++;
    if (written[0] < 0 || written[1] < 0) begin
      $display("BENCH FAIL result latency: result of user %0d from antenna %0d launched at core edge %0d has no write of both user-state memories within %0d cycles",
               user, antenna, launch, AFTER);
      $finish;
    end
    latency = int'((written[0] > written[1] ? written[0] : written[1]) - launch);
    if (latency > largest)
      largest = latency;
    if (smallest < 0 || latency < smallest)
      smallest = latency;
    if (latency > LIMIT) begin
      $display("BENCH FAIL result latency: result of user %0d from antenna %0d launched at core edge %0d is written %0d cycles later, above %0d",
               user, antenna, launch, latency, LIMIT);
      $finish;
    end
  endtask

  always @(posedge clock) begin
    // a word seen at this edge was launched at the edge before
    if (edge_number > 0) begin
      edge_valid[slot(edge_number - 1)] = valid;
      for (int a = 0; a < 4; a++) begin
        edge_data[slot(edge_number - 1)][a] = data[a];
        results_seen += int'(valid[a] === 1'b1 && data[a][63:62] === 2'b01);
      end
    end
    edge_reset[slot(edge_number)] = reset_n === 1'b1;
    edge_access[slot(edge_number)][0] = access_kind(ack_enable, ack_write);
    edge_address[slot(edge_number)][0] = ack_address;
    edge_access[slot(edge_number)][1] = access_kind(power_enable, power_write);
    edge_address[slot(edge_number)][1] = power_address;
    edge_valid[slot(edge_number)] = 4'd0;
    if (edge_number >= BEFORE + AFTER + 1)
      judge(edge_number - 1 - AFTER);
    edge_number++;
  end

  final begin
    $display("result latency: %0d results launched, %0d met no other request%s", results_seen, isolated,
             isolated > 0 ? $sformatf(", %0d to %0d cycles", smallest, largest) : "");
    if (results_seen > 0 && isolated == 0)
      $display("BENCH FAIL result latency: no result met no other request");
    else if (isolated > 0)
      $display("FIGURE result_latency_cycles %0d", largest);
  end

endmodule

`ifdef NETLIST
bind ackdet result_latency u_result_latency (
  .clock         (core_clk),
  .reset_n       (u_antenna0.core_rst_n),
  .valid         ({u_antenna3.res_valid, u_antenna2.res_valid, u_antenna1.res_valid, u_antenna0.res_valid}),
  .data          ('{u_antenna0.res_data, u_antenna1.res_data, u_antenna2.res_data, u_antenna3.res_data}),
  .ack_enable    (\u_combiner.u_ack_state.u_macro .A_MEN),
  .ack_write     (\u_combiner.u_ack_state.u_macro .A_WEN),
  .ack_address   (\u_combiner.u_ack_state.u_macro .A_ADDR),
  .power_enable  (\u_combiner.u_power_state.u_macro .A_MEN),
  .power_write   (\u_combiner.u_power_state.u_macro .A_WEN),
  .power_address (\u_combiner.u_power_state.u_macro .A_ADDR)
);
`else
bind ackdet result_latency u_result_latency (
  .clock         (core_clk),
  .reset_n       (u_antenna0.core_rst_n),
  .valid         ({u_antenna3.res_valid, u_antenna2.res_valid, u_antenna1.res_valid, u_antenna0.res_valid}),
  .data          ('{u_antenna0.res_data, u_antenna1.res_data, u_antenna2.res_data, u_antenna3.res_data}),
  .ack_enable    (u_combiner.u_ack_state.u_macro.A_MEN),
  .ack_write     (u_combiner.u_ack_state.u_macro.A_WEN),
  .ack_address   (u_combiner.u_ack_state.u_macro.A_ADDR),
  .power_enable  (u_combiner.u_power_state.u_macro.A_MEN),
  .power_write   (u_combiner.u_power_state.u_macro.A_WEN),
  .power_address (u_combiner.u_power_state.u_macro.A_ADDR)
);
`endif

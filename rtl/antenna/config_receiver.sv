module config_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_credit,
  output logic        config_request,
  output logic [7:0]  config_finger,
  output logic [63:0] config_word0,
  output logic [63:0] config_word1,
  input  logic        config_grant
);

  logic             link_valid;
  logic [31:0]      link_data;
  logic [7:0][31:0] entry;
  logic [7:0]       entry_valid;
  logic [7:0]       valid_above;
  logic [7:0]       valid_below;
  logic             ready_seen;
  logic [3:0]       credits_owed;
  logic [2:0]       pops_left;
  logic             header_finger;
  logic             pop;
  logic [2:0]       next_pops_left;
  logic             next_head_valid;
  logic             next_header_finger;
  logic [7:0]       entry_load;
  logic [7:0][31:0] entry_next;
  logic [7:0]       entry_clk;
  logic             entry_valid_clk;

  // link register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= cfg_data;
  end

  // packet at the head of the buffer
  assign header_finger  = entry[0][31:28] == 4'h1;
  assign config_request = entry_valid[4] && header_finger && pops_left == 3'd0;
  assign config_finger  = entry[0][25:18];
  assign config_word0   = {entry[1], entry[2]};
  assign config_word1   = {entry[3], entry[4]};

  // other opcodes leave on their own, a finger packet once its write is under way
  // pop is registered from the next pops_left and head entry, because the entry gates need it
  // from a flop
  assign next_pops_left = config_grant ? 3'd5 : pops_left != 3'd0 ? pops_left - 3'd1 : 3'd0;
  assign next_head_valid = pop ? (link_valid ? entry_valid[0] : entry_valid[1]) : link_valid || entry_valid[0];
  assign next_header_finger = (entry_load[0] ? entry_next[0][31:28] : entry[0][31:28]) == 4'h1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pops_left <= 3'd0;
      pop       <= 1'b0;
    end else begin
      pops_left <= next_pops_left;
      pop       <= next_pops_left != 3'd0 || (next_head_valid && !next_header_finger);
    end
  end

  // word buffer, oldest word in entry 0
  assign valid_above = {1'b0, entry_valid[7:1]};
  assign valid_below = {entry_valid[6:0], 1'b1};

  clock_gate u_gate_entry_valid (
    .clk         (clk),
    .enable      ((pop != link_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_valid_clk)
  );

  always_ff @(posedge entry_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
    end else if (pop) begin
      entry_valid <= valid_above;
    end else begin
      entry_valid <= entry_valid | valid_below;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (link_valid && pop && entry_valid[i] && !valid_above[i]) begin
        entry_next[i] = link_data;
      end else if (pop && i < 7) begin
        entry_next[i] = entry[(i+1)%8];
      end else begin
        entry_next[i] = link_data;
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    if (i < 7) begin : g_shift
      assign entry_load[i] = pop || (link_valid && !entry_valid[i] && valid_below[i]);
    end else begin : g_last
      assign entry_load[i] = link_valid && (pop ? entry_valid[i] : !entry_valid[i] && valid_below[i]);
    end

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= entry_next[i];
    end
  end

  // credits, eight after the sweep and one for every word that leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen   <= 1'b0;
      credits_owed <= 4'd0;
      cfg_credit   <= 1'b0;
    end else begin
      ready_seen   <= ready;
      cfg_credit   <= credits_owed != 4'd0;
      credits_owed <= credits_owed + 4'(pop) + (ready && !ready_seen ? 4'd8 : 4'd0) - 4'(credits_owed != 4'd0);
    end
  end

endmodule

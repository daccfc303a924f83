module config_receiver (
  input  logic        clk,
  input  logic        rst_n,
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

  logic        link_valid;
  logic [31:0] link_data;
  logic [31:0] entry [8];
  logic [7:0]  entry_valid;
  logic [7:0]  valid_above;
  logic [7:0]  valid_below;
  logic        ready_seen;
  logic [3:0]  credits_owed;
  logic [2:0]  pops_left;
  logic        header_finger;
  logic        pop;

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
  assign pop = pops_left != 3'd0 || (entry_valid[0] && !header_finger);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pops_left <= 3'd0;
    end else if (config_grant) begin
      pops_left <= 3'd5;
    end else if (pops_left != 3'd0) begin
      pops_left <= pops_left - 3'd1;
    end
  end

  // word buffer, oldest word in entry 0
  assign valid_above = {1'b0, entry_valid[7:1]};
  assign valid_below = {entry_valid[6:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
    end else if (pop && !link_valid) begin
      entry_valid <= valid_above;
    end else if (!pop && link_valid) begin
      entry_valid <= entry_valid | valid_below;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (link_valid && pop && entry_valid[i] && !valid_above[i]) begin
        entry[i] <= link_data;
      end else if (pop && i < 7) begin
        entry[i] <= entry[(i+1)%8];
      end else if (link_valid && !pop && !entry_valid[i] && valid_below[i]) begin
        entry[i] <= link_data;
      end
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

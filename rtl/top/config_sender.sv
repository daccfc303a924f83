module config_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,
  output logic        cfg_valid,
  output logic [31:0] cfg_data,
  input  logic        cfg_credit
);

  logic       credit_returned;
  logic [3:0] credits;
  logic       send;

  assign word_ready = credits != 4'd0;
  assign send = word_valid & word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= 4'd0;
      cfg_valid <= 1'b0;
      cfg_data <= 32'd0;
    end else begin
      credit_returned <= cfg_credit;
      credits <= credits + 4'(credit_returned) - 4'(send);
      cfg_valid <= send;
      if (send)
        cfg_data <= word_data;
    end
  end

endmodule

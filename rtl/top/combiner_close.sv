module combiner_close (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       marker_valid,
  input  logic [1:0] marker_antenna,
  input  logic [3:0] marker_group,
  input  logic       close_take,
  output logic       close_valid,
  output logic [5:0] close_user,
  output logic [3:0] close_group
);

  logic [3:0] seen;
  logic [3:0] group [4];
  logic       start;

  // a group closes only when the latest marker of every partition names it
  assign start = seen == 4'b1111 && group[1] == group[0] && group[2] == group[0] && group[3] == group[0]
                 && !close_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 4'b0000;
      for (int a = 0; a < 4; a++)
        group[a] <= 4'd0;
      close_valid <= 1'b0;
      close_user <= 6'd0;
      close_group <= 4'd0;
    end else begin
      if (start) begin
        seen <= 4'b0000;
        close_valid <= 1'b1;
        close_group <= group[0];
      end
      if (marker_valid) begin
        seen[marker_antenna] <= 1'b1;
        group[marker_antenna] <= marker_group;
      end
      if (close_take) begin
        close_user <= close_user + 6'd1;
        if (close_user == 6'd63)
          close_valid <= 1'b0;
      end
    end
  end

endmodule

module buffer_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_word,
  input  logic [16:0] fifo_tag,
  output logic        fifo_take,
  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [63:0] buffer_data,
  output logic [13:0] write_position,
  output logic        position_valid,
  output logic        marker_valid,
  output logic [3:0]  marker_group
);

  logic [11:0] next_word;
  logic        marker_pending;
  logic        position_clk;

  // one word per two cycles is far above the sample rate
  assign fifo_take = fifo_valid && !buffer_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write   <= 1'b0;
      marker_pending <= 1'b0;
      marker_valid   <= 1'b0;
    end else begin
      buffer_write   <= fifo_take;
      marker_pending <= fifo_take && fifo_tag[16];
      marker_valid   <= marker_pending;
    end
  end

  clock_gate u_gate_position (
    .clk         (clk),
    .enable      (buffer_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // after a core reset the position holds sample time only from the first word written
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 14'd0;
      position_valid <= 1'b0;
    end else begin
      write_position <= {next_word, 2'b00};
      position_valid <= 1'b1;
    end
  end

  // these stay ungated because fifo_take lies three levels after the FIFO pointers, one more than
  // a gate's enable may have
  always_ff @(posedge clk) begin
    if (fifo_take) begin
      buffer_address <= fifo_tag[7:0];
      buffer_data    <= fifo_word;
      next_word      <= fifo_tag[11:0] + 12'd1;
      marker_group   <= fifo_tag[15:12];
    end
  end

endmodule

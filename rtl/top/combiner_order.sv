module combiner_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] arrived,
  input  logic       advance,
  output logic [3:0] oldest
);

  logic [3:0] current;
  logic [3:0] candidates;
  logic [3:0] remaining;
  logic [3:0] waiting [16];
  logic [3:0] write_index;
  logic [3:0] read_index;
  logic       waiting_empty;

  assign candidates = current != 4'd0 ? current : arrived;
  assign oldest = candidates & (~candidates + 4'd1);
  assign remaining = advance ? candidates & ~oldest : candidates;
  assign waiting_empty = write_index == read_index;

  // arrivals behind the oldest cycle wait as one mask per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 4'd0;
      write_index <= 4'd0;
      read_index <= 4'd0;
    end else if (current == 4'd0) begin
      current <= remaining;
    end else begin
      if (remaining != 4'd0) begin
        current <= remaining;
      end else if (!waiting_empty) begin
        current <= waiting[read_index];
        read_index <= read_index + 4'd1;
      end else begin
        current <= arrived;
      end
      if (arrived != 4'd0 && (remaining != 4'd0 || !waiting_empty))
        write_index <= write_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (current != 4'd0 && arrived != 4'd0 && (remaining != 4'd0 || !waiting_empty))
      waiting[write_index] <= arrived;
  end

endmodule

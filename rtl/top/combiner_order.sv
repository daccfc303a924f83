module combiner_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] arriving,
  input  logic [3:0] arrived,
  input  logic [3:0] taken,
  output logic [3:0] oldest
);

  logic [3:0] current;
  logic       holding;
  logic [3:0] first_arrival;
  logic [3:0] candidates;
  logic [3:0] remaining;
  logic [3:0] waiting [16];
  logic [3:0] write_index;
  logic [3:0] read_index;
  logic       waiting_empty;

  // holding copies current != 0, and first_arrival is the lowest bit of arrived formed ahead of the link
  // registers, so that the pick waits on neither the reduction nor the wires from the link registers
  assign candidates = holding ? current : arrived;
  assign oldest = holding ? current & (~current + 4'd1) : first_arrival;
  assign remaining = candidates & ~taken;
  assign waiting_empty = write_index == read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_arrival <= 4'd0;
    else
      first_arrival <= arriving & (~arriving + 4'd1);
  end

  // arrivals behind the oldest cycle wait as one mask per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 4'd0;
      holding <= 1'b0;
      write_index <= 4'd0;
      read_index <= 4'd0;
    end else if (!holding) begin
      current <= remaining;
      holding <= remaining != 4'd0;
    end else begin
      if (remaining != 4'd0) begin
        current <= remaining;
      end else if (!waiting_empty) begin
        current <= waiting[read_index];
        read_index <= read_index + 4'd1;
      end else begin
        current <= arrived;
      end
      holding <= remaining != 4'd0 || !waiting_empty || arrived != 4'd0;
      if (arrived != 4'd0 && (remaining != 4'd0 || !waiting_empty))
        write_index <= write_index + 4'd1;
    end
  end

  // with at most 16 words in flight and one of them in current, no more than 15 masks wait, so the slot at
  // write_index is always free and is written every cycle
  always_ff @(posedge clk) begin
    waiting[write_index] <= arrived;
  end

endmodule

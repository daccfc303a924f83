module sample_fifo #(
  parameter int WIDTH = 81
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_take
);

  logic [WIDTH-1:0] entry [4];
  logic [2:0]       write_binary;
  logic [2:0]       write_gray;
  logic [2:0]       write_gray_synced;
  logic [2:0]       read_binary;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_synced;
  logic [2:0]       write_next;
  logic [2:0]       read_next;

  // write side
  assign write_next = write_binary + 3'd1;
  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 3'd0;
      write_gray   <= 3'd0;
    end else if (write_valid) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      entry[write_binary[1:0]] <= write_data;
    end
  end

  // pointer synchronizers
  for (genvar i = 0; i < 3; i++) begin : g_pointer_sync
    sync_bit u_write_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );

    sync_bit u_read_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  // read side
  assign read_next  = read_binary + 3'd1;
  assign read_valid = read_gray != write_gray_synced;
  assign read_data  = entry[read_binary[1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 3'd0;
      read_gray   <= 3'd0;
    end else if (read_take && read_valid) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

endmodule

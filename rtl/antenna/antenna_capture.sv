module antenna_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic [15:0] sample_data,
  input  logic        sample_strobe,
  input  logic        ready,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [63:0] fifo_word,
  output logic [16:0] fifo_tag
);

  logic [15:0] sample;
  logic        sample_valid;
  logic [1:0]  sample_phase;
  logic [47:0] pack;
  logic [11:0] word_number;
  logic [9:0]  marker_phase;
  logic        marker_armed;
  logic [3:0]  marker_group;
  logic        marker_due;
  logic        ready_radio;
  logic        word_enable;

  // capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= sample_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_strobe) begin
      sample <= sample_data;
    end
  end

  // packing
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      case (sample_phase)
        2'd0: pack[15:0] <= sample;
        2'd1: pack[31:16] <= sample;
        2'd2: pack[47:32] <= sample;
        default: ;
      endcase
    end
  end

  // sample time and markers
  assign marker_due = marker_armed && marker_phase == 10'd384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_phase <= 2'd0;
      word_number  <= 12'd0;
      marker_phase <= 10'd0;
      marker_armed <= 1'b0;
      marker_group <= 4'd0;
    end else if (sample_valid) begin
      sample_phase <= sample_phase + 2'd1;
      if (sample_phase == 2'd3) begin
        word_number <= word_number + 12'd1;
        if (marker_phase == 10'd767) begin
          marker_phase <= 10'd0;
          marker_armed <= 1'b1;
        end else begin
          marker_phase <= marker_phase + 10'd1;
        end
        if (marker_due) begin
          marker_group <= marker_group + 4'd1;
        end
      end
    end
  end

  // fifo write
  sync_bit u_ready_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (ready),
    .q     (ready_radio)
  );

  // a word is written only if ready was already seen at its first sample
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      word_enable <= 1'b0;
    end else if (sample_valid && sample_phase == 2'd0) begin
      word_enable <= ready_radio;
    end
  end

  assign fifo_write = sample_valid && sample_phase == 2'd3 && word_enable && !fifo_full;
  assign fifo_word  = {sample, pack};
  assign fifo_tag   = {marker_due, marker_group, word_number};

endmodule

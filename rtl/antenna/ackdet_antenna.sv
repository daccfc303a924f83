module ackdet_antenna #(
  parameter int LANES = 2
) (
  input  logic        radio_clk,
  input  logic        radio_rst_n,
  input  logic [15:0] sample_data,
  input  logic        sample_strobe,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_credit,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_credit,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic                     radio_reset_core_n;
  logic                     core_reset_n;
  logic                     core_reset_radio_n;
  logic                     fifo_write_reset_n;
  logic                     ready;
  logic                     fifo_full;
  logic                     fifo_write;
  logic [63:0]              fifo_write_word;
  logic [16:0]              fifo_write_tag;
  logic                     fifo_valid;
  logic [63:0]              fifo_word;
  logic [16:0]              fifo_tag;
  logic                     fifo_take;
  logic                     buffer_write;
  logic [7:0]               write_address;
  logic [63:0]              write_data;
  logic [13:0]              write_position;
  logic                     position_valid;
  logic                     marker_valid;
  logic [3:0]               marker_group;
  logic [LANES-1:0]         ctx_request;
  logic [LANES-1:0]         ctx_store;
  logic [LANES-1:0][7:0]    ctx_finger;
  logic [LANES-1:0][63:0]   ctx_word0;
  logic [LANES-1:0][63:0]   ctx_word1;
  logic [LANES-1:0]         ctx_grant;
  logic [LANES-1:0]         ctx_load_valid;
  logic                     ctx_load_index;
  logic [63:0]              ctx_load_data;
  logic [LANES-1:0][1:0]    held_valid;
  logic [LANES-1:0][15:0]   held_finger;
  logic                     config_request;
  logic [7:0]               config_finger;
  logic [63:0]              config_word0;
  logic [63:0]              config_word1;
  logic                     config_grant;
  logic                     scan_request;
  logic [7:0]               scan_finger;
  logic                     scan_grant;
  logic                     scan_data_valid;
  logic                     update_valid;
  logic [7:0]               update_finger;
  logic [LANES-1:0]         queue_valid;
  logic [7:0]               queue_finger;
  logic [LANES-1:0]         queue_take;
  logic [LANES-1:0]         result_valid;
  logic [LANES-1:0][63:0]   result_data;
  logic [LANES-1:0]         result_ready;

  assign scan_out = 4'd0;

  // resets
  reset_sync u_radio_reset_core (
    .clk       (core_clk),
    .rst_n_in  (radio_rst_n),
    .test_mode (test_mode),
    .rst_n_out (radio_reset_core_n)
  );

  // the reset tree starts from local flops, because the timed input has too little of the cycle left to reach every flop
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n & radio_reset_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_core_reset_radio (
    .clk       (radio_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_radio_n)
  );

  assign fifo_write_reset_n = radio_rst_n & core_reset_radio_n;

  // sample path
  antenna_capture u_capture (
    .clk           (radio_clk),
    .rst_n         (radio_rst_n),
    .fifo_rst_n    (fifo_write_reset_n),
    .sample_data   (sample_data),
    .sample_strobe (sample_strobe),
    .ready         (ready),
    .fifo_full     (fifo_full),
    .fifo_write    (fifo_write),
    .fifo_word     (fifo_write_word),
    .fifo_tag      (fifo_write_tag)
  );

  sample_fifo #(
    .WIDTH (81)
  ) u_fifo (
    .write_clk   (radio_clk),
    .write_rst_n (fifo_write_reset_n),
    .write_valid (fifo_write),
    .write_data  ({fifo_write_tag, fifo_write_word}),
    .full        (fifo_full),
    .read_clk    (core_clk),
    .read_rst_n  (core_reset_n),
    .read_valid  (fifo_valid),
    .read_data   ({fifo_tag, fifo_word}),
    .read_take   (fifo_take)
  );

  buffer_writer u_writer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .fifo_valid     (fifo_valid),
    .fifo_word      (fifo_word),
    .fifo_tag       (fifo_tag),
    .fifo_take      (fifo_take),
    .buffer_write   (buffer_write),
    .buffer_address (write_address),
    .buffer_data    (write_data),
    .write_position (write_position),
    .position_valid (position_valid),
    .marker_valid   (marker_valid),
    .marker_group   (marker_group)
  );

  // lanes and their buffers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        buffer_read;
    logic [7:0]  buffer_address;
    logic        read_issued;
    logic        buffer_data_valid;
    logic [63:0] buffer_data;

    // the writer takes the port and the lane presents its read again
    sram_256x64 u_buffer (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .enable     (buffer_write | buffer_read),
      .write      (buffer_write),
      .address    (buffer_write ? write_address : buffer_address),
      .write_data (write_data),
      .read_data  (buffer_data)
    );

    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        read_issued       <= 1'b0;
        buffer_data_valid <= 1'b0;
      end else begin
        read_issued       <= buffer_read && !buffer_write;
        buffer_data_valid <= read_issued;
      end
    end

    finger_lane u_lane (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .queue_valid       (queue_valid[l]),
      .queue_finger      (queue_finger),
      .queue_take        (queue_take[l]),
      .ctx_request       (ctx_request[l]),
      .ctx_store         (ctx_store[l]),
      .ctx_finger        (ctx_finger[l]),
      .ctx_word0         (ctx_word0[l]),
      .ctx_word1         (ctx_word1[l]),
      .ctx_grant         (ctx_grant[l]),
      .ctx_load_valid    (ctx_load_valid[l]),
      .ctx_load_index    (ctx_load_index),
      .ctx_load_data     (ctx_load_data),
      .held_valid        (held_valid[l]),
      .held_finger       (held_finger[l]),
      .buffer_read       (buffer_read),
      .buffer_address    (buffer_address),
      .buffer_busy       (buffer_write),
      .read_issued       (read_issued),
      .buffer_data_valid (buffer_data_valid),
      .buffer_data       (buffer_data),
      .write_position    (write_position),
      .result_valid      (result_valid[l]),
      .result_data       (result_data[l]),
      .result_ready      (result_ready[l])
    );
  end

  // context memory and finger order
  context_port #(
    .LANES (LANES)
  ) u_context (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .ready           (ready),
    .lane_request    (ctx_request),
    .lane_store      (ctx_store),
    .lane_finger     (ctx_finger),
    .lane_word0      (ctx_word0),
    .lane_word1      (ctx_word1),
    .lane_grant      (ctx_grant),
    .lane_load_valid (ctx_load_valid),
    .load_index      (ctx_load_index),
    .load_data       (ctx_load_data),
    .held_valid      (held_valid),
    .held_finger     (held_finger),
    .config_request  (config_request),
    .config_finger   (config_finger),
    .config_word0    (config_word0),
    .config_word1    (config_word1),
    .config_grant    (config_grant),
    .scan_request    (scan_request),
    .scan_finger     (scan_finger),
    .scan_grant      (scan_grant),
    .scan_data_valid (scan_data_valid),
    .update_valid    (update_valid),
    .update_finger   (update_finger)
  );

  finger_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .write_position  (write_position),
    .position_valid  (position_valid),
    .scan_request    (scan_request),
    .scan_finger     (scan_finger),
    .scan_grant      (scan_grant),
    .scan_data_valid (scan_data_valid),
    .scan_enable     (ctx_load_data[63]),
    .scan_start      (ctx_load_data[18:5]),
    .update_valid    (update_valid),
    .update_finger   (update_finger),
    .held_valid      (held_valid),
    .held_finger     (held_finger),
    .queue_valid     (queue_valid),
    .queue_finger    (queue_finger),
    .queue_take      (queue_take)
  );

  // link ends
  config_receiver u_config (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ready          (ready),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_credit     (cfg_credit),
    .config_request (config_request),
    .config_finger  (config_finger),
    .config_word0   (config_word0),
    .config_word1   (config_word1),
    .config_grant   (config_grant)
  );

  result_sender #(
    .LANES (LANES)
  ) u_results (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .marker_valid (marker_valid),
    .marker_group (marker_group),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit)
  );

endmodule

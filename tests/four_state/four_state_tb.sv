`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_NS = 8.695;
  localparam real RADIO_NS = 20.0;
  localparam int CYCLES = 9000;
  localparam int USER = 5;

  logic core_clk;
  logic radio_clk;
  logic core_reset;
  logic radio_reset;
  wire core_rst_n;
  wire radio_rst_n;
  logic [15:0] sample_data [4];
  logic [3:0] sample_strobe;
  logic [31:0] cfg_data;
  logic cfg_valid;
  wire cfg_ready;
  wire [31:0] dec_data;
  wire dec_valid;
  logic dec_ready;
  wire [19:0] scan_out;
  int cycle;
  int decisions;
  int edge_count;
  bit released;

  ackdet dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .radio_clk(radio_clk),
    .radio_rst_n(radio_rst_n),
    .sample0_data(sample_data[0]),
    .sample0_strobe(sample_strobe[0]),
    .sample1_data(sample_data[1]),
    .sample1_strobe(sample_strobe[1]),
    .sample2_data(sample_data[2]),
    .sample2_strobe(sample_strobe[2]),
    .sample3_data(sample_data[3]),
    .sample3_strobe(sample_strobe[3]),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // the bad build leaves both reset pins floating
`ifndef RESETS_UNDRIVEN
  assign radio_rst_n = radio_reset;
  assign core_rst_n = core_reset;
`endif

  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = !core_clk;
  end

  initial begin
    radio_clk = 1'b0;
    forever #(RADIO_NS / 2.0) radio_clk = !radio_clk;
  end

  // resets, the radio one released first
  initial begin
    core_reset = 1'b0;
    radio_reset = 1'b0;
    released = 1'b0;
    repeat (6) @(negedge radio_clk);
    radio_reset = 1'b1;
    repeat (2) @(negedge radio_clk);
    core_reset = 1'b1;
    released = 1'b1;
  end

  // samples on every fourth radio edge
  initial begin
    edge_count = 0;
    sample_strobe = 4'd0;
    for (int a = 0; a < 4; a++)
      sample_data[a] = 16'd0;
    forever begin
      @(negedge radio_clk);
      edge_count++;
      for (int a = 0; a < 4; a++) begin
        sample_strobe[a] = edge_count % 4 == a;
        sample_data[a] = 16'($urandom);
      end
    end
  end

  // configuration: one user with a zero threshold, so that its first result gives a decision, and a finger
  // of that user on every antenna, due a few hundred samples after the release
  task automatic send(input logic [31:0] word);
    @(negedge core_clk);
    cfg_data = word;
    cfg_valid = 1'b1;
    do
      @(posedge core_clk);
    while (cfg_ready !== 1'b1);
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_data = 32'($urandom);
  endtask

  task automatic send_finger(input int antenna, input int finger, input int start);
    logic [63:0] word0;
    logic [63:0] word1;

    word0 = {1'b1, 15'h2D5B, 15'h4A37, 6'(USER), 4'd0, 4'd0, 14'(start), 5'd0};
    word1 = {42'h1234_5678_9AB, 11'd0, 11'd0};
    send({4'h1, 2'(antenna), 8'(finger), 18'd0});
    send(word0[63:32]);
    send(word0[31:0]);
    send(word1[63:32]);
    send(word1[31:0]);
  endtask

  initial begin
    cfg_valid = 1'b0;
    cfg_data = 32'd0;
    wait (released);
    send({4'h2, 2'd0, 6'(USER), 1'b1, 19'd0});
    send({10'd0, 12'd16, 10'd0});
    for (int a = 0; a < 4; a++)
      send_finger(a, 20 + a, 200 + 2 * a);
  end

  // decision port
  initial begin
    dec_ready = 1'b0;
    forever begin
      @(negedge core_clk);
      dec_ready = 1'($urandom);
    end
  end

  initial begin
    decisions = 0;
    forever begin
      @(posedge core_clk);
      if (dec_valid === 1'b1 && dec_ready)
        decisions++;
    end
  end

  // checks, at the falling edge where the outputs are settled
  initial begin
    cycle = 0;
    @(negedge core_clk);
    forever begin
      @(negedge core_clk);
      cycle++;
      if ((^{cfg_ready, dec_valid}) === 1'bx) begin
        $display("FOUR-STATE FAIL: cfg_ready %b dec_valid %b at cycle %0d", cfg_ready, dec_valid, cycle);
        $finish;
      end
      if (dec_valid && (^dec_data) === 1'bx) begin
        $display("FOUR-STATE FAIL: dec_data %h while dec_valid at cycle %0d", dec_data, cycle);
        $finish;
      end
      if (cycle == CYCLES) begin
        if (decisions == 0)
          $display("FOUR-STATE FAIL: no decision in %0d cycles, so dec_data was never checked", cycle);
        else
          $display("FOUR-STATE PASS: cfg_ready and dec_valid known for %0d cycles, %0d decisions taken, all known",
                   cycle, decisions);
        $finish;
      end
    end
  end

endmodule

module lane_gate_invariant (
  input logic        clk,
  input logic        rst_n,
  input logic        queue_valid,
  input logic [7:0]  queue_finger,
  input logic        ctx_grant,
  input logic        ctx_load_valid,
  input logic        ctx_load_index,
  input logic [63:0] ctx_load_data,
  input logic        buffer_busy,
  input logic [63:0] buffer_data,
  input logic [13:0] write_position,
  input logic        result_ready
);

  lane_post_environment environment (.*);

  // the lane holds a finger while its result stage runs or holds a result
  always_comb begin
    if (environment.lane.u_post.running || environment.lane.u_post.result_valid)
      assert (|environment.lane.held_valid);
  end

endmodule

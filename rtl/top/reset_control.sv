module reset_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic radio_clk,
  input  logic radio_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic radio_reset_n
);

  logic core_synced_n;
  logic radio_in_core_n;

  reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_synced_n)
  );

  reset_sync u_radio_sync (
    .clk       (radio_clk),
    .rst_n_in  (radio_rst_n),
    .test_mode (test_mode),
    .rst_n_out (radio_reset_n)
  );

  // take the radio reset after its radio synchronizer, as the partitions do, so that the top and the partitions
  // leave reset within a few core cycles of each other whatever the radio clock's rate
  reset_sync u_radio_in_core_sync (
    .clk       (core_clk),
    .rst_n_in  (radio_reset_n),
    .test_mode (test_mode),
    .rst_n_out (radio_in_core_n)
  );

  // a radio reset also resets the core side, because fingers and groups follow sample time
  assign core_reset_n = core_synced_n & radio_in_core_n;

endmodule

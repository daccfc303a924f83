module context_port #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  output logic                     ready,
  input  logic [LANES-1:0]         lane_request,
  input  logic [LANES-1:0]         lane_store,
  input  logic [LANES-1:0][7:0]    lane_finger,
  input  logic [LANES-1:0][63:0]   lane_word0,
  input  logic [LANES-1:0][63:0]   lane_word1,
  output logic [LANES-1:0]         lane_grant,
  output logic [LANES-1:0]         lane_load_valid,
  output logic                     load_index,
  output logic [63:0]              load_data,
  input  logic [2*LANES-1:0]       held_valid,
  input  logic [2*LANES-1:0][7:0]  held_finger,
  input  logic                     config_request,
  input  logic [7:0]               config_finger,
  input  logic [63:0]              config_word0,
  input  logic [63:0]              config_word1,
  output logic                     config_grant,
  input  logic                     scan_request,
  input  logic [7:0]               scan_finger,
  output logic                     scan_grant,
  output logic                     scan_data_valid,
  output logic                     update_valid,
  output logic [7:0]               update_finger
);

  localparam int LANE_BITS = LANES > 2 ? 2 : 1;

  logic                 sweep_active;
  logic [8:0]           sweep_address;
  logic [LANE_BITS-1:0] last_lane;
  logic                 store_found;
  logic [LANE_BITS-1:0] store_lane;
  logic                 load_found;
  logic [LANE_BITS-1:0] load_lane;
  logic                 config_held;
  logic                 take_store;
  logic                 take_config;
  logic                 take_load;
  logic                 take_scan;
  logic [LANE_BITS-1:0] chosen_lane;
  logic [7:0]           chosen_finger;
  logic                 second_pending;
  logic                 second_write;
  logic                 second_config;
  logic [LANE_BITS-1:0] second_lane;
  logic [7:0]           second_finger;
  logic                 mem_enable;
  logic                 mem_write;
  logic [8:0]           mem_address;
  logic [63:0]          mem_data;
  logic [LANES-1:0]     read_lane;
  logic                 read_scan;
  logic                 read_index;
  logic [LANES+1:0]     read_return [2];
  logic                 sweep_clk;
  logic                 second_clk;

  // lane choice, round robin from the lane after the last one served
  always_comb begin
    store_found = 1'b0;
    store_lane  = '0;
    load_found  = 1'b0;
    load_lane   = '0;
    for (int k = 1; k <= LANES; k++) begin
      logic [LANE_BITS-1:0] lane;
      lane = LANE_BITS'((int'(last_lane) + k) % LANES);
      if (!store_found && lane_request[lane] && lane_store[lane]) begin
        store_found = 1'b1;
        store_lane  = lane;
      end
      if (!load_found && lane_request[lane] && !lane_store[lane]) begin
        load_found = 1'b1;
        load_lane  = lane;
      end
    end
  end

  // configuration writes wait for every lane to let go of the finger
  always_comb begin
    config_held = 1'b0;
    for (int i = 0; i < 2 * LANES; i++) begin
      if (held_valid[i] && held_finger[i] == config_finger) begin
        config_held = 1'b1;
      end
    end
  end

  // priority
  always_comb begin
    take_store  = 1'b0;
    take_config = 1'b0;
    take_load   = 1'b0;
    take_scan   = 1'b0;
    if (!sweep_active && !second_pending) begin
      if (store_found) begin
        take_store = 1'b1;
      end else if (config_request && !config_held) begin
        take_config = 1'b1;
      end else if (load_found) begin
        take_load = 1'b1;
      end else if (scan_request) begin
        take_scan = 1'b1;
      end
    end
  end

  assign chosen_lane = store_found ? store_lane : load_lane;

  always_comb begin
    if (take_scan) begin
      chosen_finger = scan_finger;
    end else if (take_config) begin
      chosen_finger = config_finger;
    end else begin
      chosen_finger = lane_finger[chosen_lane];
    end
  end

  // sweep, grants and access sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active   <= 1'b1;
      ready          <= 1'b0;
      last_lane      <= '0;
      second_pending <= 1'b0;
      lane_grant     <= '0;
      config_grant   <= 1'b0;
      scan_grant     <= 1'b0;
      update_valid   <= 1'b0;
      update_finger  <= 8'd0;
      mem_enable     <= 1'b0;
      mem_write      <= 1'b0;
      mem_address    <= 9'd0;
      read_lane   <= '0;
      read_scan   <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      lane_grant    <= '0;
      config_grant  <= take_config;
      scan_grant    <= take_scan;
      update_valid  <= take_store || take_config;
      update_finger <= chosen_finger;
      read_lane  <= '0;
      read_scan  <= take_scan;
      read_index <= second_pending;

      if (sweep_active) begin
        mem_enable    <= 1'b1;
        mem_write     <= 1'b1;
        mem_address   <= sweep_address;
        if (sweep_address == 9'd511) begin
          sweep_active <= 1'b0;
          ready        <= 1'b1;
        end
      end else if (second_pending) begin
        second_pending <= 1'b0;
        mem_enable     <= 1'b1;
        mem_write      <= second_write;
        mem_address    <= {second_finger, 1'b1};
        if (!second_write) begin
          read_lane[second_lane] <= 1'b1;
        end
      end else begin
        mem_enable     <= take_store || take_config || take_load || take_scan;
        mem_write      <= take_store || take_config;
        mem_address    <= {chosen_finger, 1'b0};
        second_pending <= take_store || take_config || take_load;
        if (take_store || take_load) begin
          last_lane               <= chosen_lane;
          lane_grant[chosen_lane] <= 1'b1;
        end
        if (take_load) begin
          read_lane[chosen_lane] <= 1'b1;
        end
      end
    end
  end

  // sweep address
  clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (sweep_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= 9'd0;
    end else begin
      sweep_address <= sweep_address + 9'd1;
    end
  end

  // second access of a pair
  clock_gate u_gate_second (
    .clk         (clk),
    .enable      ((!sweep_active && !second_pending) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_write  <= 1'b0;
      second_config <= 1'b0;
      second_lane   <= '0;
      second_finger <= 8'd0;
    end else begin
      second_write  <= take_store || take_config;
      second_config <= take_config;
      second_lane   <= chosen_lane;
      second_finger <= chosen_finger;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      mem_data <= 64'd0;
    end else if (second_pending) begin
      mem_data <= second_config ? config_word1 : lane_word1[second_lane];
    end else begin
      mem_data <= take_config ? config_word0 : lane_word0[chosen_lane];
    end
  end

  // read return, two cycles behind the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_return[0] <= '0;
      read_return[1] <= '0;
    end else begin
      read_return[0] <= {read_lane, read_scan, read_index};
      read_return[1] <= read_return[0];
    end
  end

  assign lane_load_valid = read_return[1][LANES+1:2];
  assign scan_data_valid = read_return[1][1];
  assign load_index      = read_return[1][0];

  sram_512x64 u_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_data),
    .read_data  (load_data)
  );

endmodule

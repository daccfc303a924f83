module finger_scheduler #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [13:0]              write_position,
  input  logic                     position_valid,
  output logic                     scan_request,
  output logic [7:0]               scan_finger,
  input  logic                     scan_grant,
  input  logic                     scan_data_valid,
  input  logic                     scan_enable,
  input  logic [13:0]              scan_start,
  input  logic                     update_valid,
  input  logic [7:0]               update_finger,
  input  logic [2*LANES-1:0]       held_valid,
  input  logic [2*LANES-1:0][7:0]  held_finger,
  output logic [LANES-1:0]         queue_valid,
  output logic [7:0]               queue_finger,
  input  logic [LANES-1:0]         queue_take
);

  typedef enum logic [1:0] {
    SCAN,
    READ,
    CHECK
  } state_t;

  state_t      state;
  logic        due;
  logic        seen_held;
  logic        seen_update;
  logic        held_now;
  logic        queued_now;
  logic [13:0] age;
  logic [3:0]  entry_valid;
  logic [7:0]  entry [4];
  logic        pop;
  logic        push;
  logic        advance;
  logic        retry;
  logic        stale;
  logic [3:0]  valid_above;
  logic [3:0]  valid_below;

  // due test on word 0
  assign age = write_position - scan_start;

  // membership
  always_comb begin
    held_now = 1'b0;
    for (int i = 0; i < 2 * LANES; i++) begin
      if (held_valid[i] && held_finger[i] == scan_finger) begin
        held_now = 1'b1;
      end
    end
    queued_now = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && entry[i] == scan_finger) begin
        queued_now = 1'b1;
      end
    end
  end

  // a write that lands after the scan read makes the word stale, so the finger is read again
  assign stale   = seen_update || (update_valid && update_finger == scan_finger);
  assign retry   = state == CHECK && stale;
  assign push    = state == CHECK && !stale && due && !seen_held && !held_now && !queued_now
                   && (!entry_valid[3] || pop);
  assign advance = state == CHECK && !stale && (!due || seen_held || held_now || queued_now || push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SCAN;
      scan_request <= 1'b0;
      scan_finger  <= 8'd0;
      due          <= 1'b0;
      seen_held    <= 1'b0;
      seen_update  <= 1'b0;
    end else begin
      if (state == SCAN && !scan_grant) begin
        seen_held   <= 1'b0;
        seen_update <= 1'b0;
      end else begin
        seen_held   <= seen_held || held_now;
        seen_update <= seen_update || (update_valid && update_finger == scan_finger);
      end

      case (state)
        SCAN: begin
          scan_request <= !scan_grant;
          if (scan_grant) begin
            state <= READ;
          end
        end
        READ: begin
          if (scan_data_valid) begin
            due   <= position_valid && scan_enable && age >= 14'd260 && !age[13];
            state <= CHECK;
          end
        end
        default: begin
          if (advance || retry) begin
            scan_request <= 1'b1;
            state        <= SCAN;
          end
          if (advance) begin
            scan_finger <= scan_finger + 8'd1;
          end
        end
      endcase
    end
  end

  // queue, shared by the lanes and offered to the lowest free lane first
  assign queue_valid[0] = entry_valid[0];

  for (genvar l = 1; l < LANES; l++) begin : g_offer
    assign queue_valid[l] = queue_valid[l-1] && !queue_take[l-1];
  end

  assign queue_finger = entry[0];
  assign pop = |(queue_valid & queue_take);

  assign valid_above = {1'b0, entry_valid[3:1]};
  assign valid_below = {entry_valid[2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
    end else if (pop) begin
      entry_valid <= valid_above | (push ? entry_valid : 4'd0);
    end else if (push) begin
      entry_valid <= entry_valid | valid_below;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pop && push && entry_valid[i] && !valid_above[i]) begin
        entry[i] <= scan_finger;
      end else if (pop && i < 3) begin
        entry[i] <= entry[(i+1)%4];
      end else if (!pop && push && !entry_valid[i] && valid_below[i]) begin
        entry[i] <= scan_finger;
      end
    end
  end

endmodule

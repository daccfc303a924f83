module lane_post (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               start,
    input  logic signed [16:0] pilot_sum_i,
    input  logic signed [16:0] pilot_sum_q,
    input  logic signed [16:0] ack_sum_i,
    input  logic signed [16:0] ack_sum_q,
    input  logic signed [16:0] noise_sum_i,
    input  logic signed [16:0] noise_sum_q,
    input  logic signed [10:0] estimate_i,
    input  logic signed [10:0] estimate_q,
    input  logic [5:0]         user,
    input  logic [3:0]         group,
    input  logic [3:0]         batch,
    output logic               busy,
    output logic signed [10:0] new_estimate_i,
    output logic signed [10:0] new_estimate_q,
    output logic               result_valid,
    output logic [63:0]        result_data,
    input  logic               result_ready
);

    function automatic logic signed [10:0] scale(input logic signed [16:0] sum);
        if (sum[16] != sum[15]) begin
            return sum[16] ? 11'h400 : 11'h3FF;
        end
        return 11'(sum >>> 5);
    endfunction

    function automatic logic signed [11:0] widen(input logic signed [10:0] value);
        return signed'({value[10], value});
    endfunction

    // sequence
    logic       running;
    logic [2:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 3'd0;
            result_valid <= 1'b0;
        end else begin
            if (start) begin
                running <= 1'b1;
                step <= 3'd0;
            end else if (running) begin
                running <= step != 3'd7;
                step <= step + 3'd1;
            end

            if (running && step == 3'd7) begin
                result_valid <= 1'b1;
            end else if (result_ready) begin
                result_valid <= 1'b0;
            end
        end
    end

    assign busy = running || result_valid;

    // scaled sums and new estimate
    logic signed [10:0] scaled_pilot_i;
    logic signed [10:0] scaled_pilot_q;
    logic signed [10:0] scaled_ack_i;
    logic signed [10:0] scaled_ack_q;
    logic signed [10:0] scaled_noise_i;
    logic signed [10:0] scaled_noise_q;
    logic signed [10:0] estimate_next_i;
    logic signed [10:0] estimate_next_q;
    logic               scaled_clk;
    logic               estimate_clk;

    assign estimate_next_i = 11'((widen(estimate_i) + widen(scaled_pilot_i)) >>> 1);
    assign estimate_next_q = 11'((widen(estimate_q) + widen(scaled_pilot_q)) >>> 1);

    clock_gate u_gate_scaled (
        .clk         (clk),
        .enable      (start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (scaled_clk)
    );

    always_ff @(posedge scaled_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_pilot_i <= 11'sd0;
            scaled_pilot_q <= 11'sd0;
            scaled_ack_i <= 11'sd0;
            scaled_ack_q <= 11'sd0;
            scaled_noise_i <= 11'sd0;
            scaled_noise_q <= 11'sd0;
        end else begin
            scaled_pilot_i <= scale(pilot_sum_i);
            scaled_pilot_q <= scale(pilot_sum_q);
            scaled_ack_i <= scale(ack_sum_i);
            scaled_ack_q <= scale(ack_sum_q);
            scaled_noise_i <= scale(noise_sum_i);
            scaled_noise_q <= scale(noise_sum_q);
        end
    end

    clock_gate u_gate_estimate (
        .clk         (clk),
        .enable      ((running && step == 3'd0) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
    );

    always_ff @(posedge estimate_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_estimate_i <= 11'sd0;
            new_estimate_q <= 11'sd0;
        end else begin
            new_estimate_i <= estimate_next_i;
            new_estimate_q <= estimate_next_q;
        end
    end

    // shared multiplier, one product per cycle in steps 1 to 6
    logic signed [10:0] operand_a;
    logic signed [10:0] operand_b;
    logic signed [21:0] product;
    logic signed [22:0] total;
    logic [14:0]        pilot_energy;
    logic [14:0]        noise_energy;
    logic [14:0]        soft_ack;
    logic [1:0]         repetition;
    logic               operand_clk;
    logic               product_clk;
    logic               total_clk;
    logic               pilot_energy_clk;
    logic               noise_energy_clk;

    clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (running || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= 11'sd0;
            operand_b <= 11'sd0;
        end else begin
            case (step)
                3'd0: begin
                    operand_a <= scaled_pilot_i;
                    operand_b <= scaled_pilot_i;
                end
                3'd1: begin
                    operand_a <= scaled_pilot_q;
                    operand_b <= scaled_pilot_q;
                end
                3'd2: begin
                    operand_a <= scaled_noise_i;
                    operand_b <= scaled_noise_i;
                end
                3'd3: begin
                    operand_a <= scaled_noise_q;
                    operand_b <= scaled_noise_q;
                end
                3'd4: begin
                    operand_a <= scaled_ack_i;
                    operand_b <= new_estimate_i;
                end
                default: begin
                    operand_a <= scaled_ack_q;
                    operand_b <= new_estimate_q;
                end
            endcase
        end
    end

    clock_gate u_gate_product (
        .clk         (clk),
        .enable      ((running && step >= 3'd1) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 22'sd0;
        end else begin
            product <= operand_a * operand_b;
        end
    end

    // products pair up as i then q
    clock_gate u_gate_total (
        .clk         (clk),
        .enable      ((running && step >= 3'd2) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= 23'sd0;
        end else begin
            total <= step[0] ? total + 23'(product) : 23'(product);
        end
    end

    // energies
    clock_gate u_gate_pilot_energy (
        .clk         (clk),
        .enable      ((running && step == 3'd4) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pilot_energy_clk)
    );

    always_ff @(posedge pilot_energy_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_energy <= 15'd0;
        end else begin
            pilot_energy <= (total[22:20] != 3'd0) ? 15'd32767 : total[19:5];
        end
    end

    clock_gate u_gate_noise_energy (
        .clk         (clk),
        .enable      ((running && step == 3'd6) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (noise_energy_clk)
    );

    always_ff @(posedge noise_energy_clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_energy <= 15'd0;
        end else begin
            noise_energy <= (total[22:20] != 3'd0) ? 15'd32767 : total[19:5];
        end
    end

    // result word, from registers that hold until it is taken
    assign soft_ack = (total[22:20] == 3'b000 || total[22:20] == 3'b111) ? total[20:6]
                    : total[22] ? 15'h4000
                    : 15'h3FFF;

    assign repetition = 2'(batch / 4'd3);
    assign result_data = {2'b01, user, group, repetition, soft_ack, pilot_energy, noise_energy, 5'd0};

endmodule

module lane_despread (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               word_valid,
    input  logic [63:0]        word,
    input  logic               word_first,
    input  logic [1:0]         word_offset,
    input  logic               word_slot,
    input  logic [1:0]         chip_i,
    input  logic [1:0]         chip_q,
    output logic               pair_step,
    output logic               sums_valid,
    output logic               sums_slot,
    input  logic               sums_taken,
    output logic signed [16:0] pilot_i,
    output logic signed [16:0] pilot_q,
    output logic signed [16:0] ack_i,
    output logic signed [16:0] ack_q,
    output logic signed [16:0] noise_i,
    output logic signed [16:0] noise_q
);

    function automatic logic signed [10:0] spread(input logic negate, input logic [7:0] value);
        logic signed [10:0] widened;
        widened = signed'({{3{value[7]}}, value});
        return negate ? -widened : widened;
    endfunction

    function automatic logic signed [16:0] accumulate(input logic signed [16:0] sum, input logic restart,
                                                      input logic negate, input logic signed [10:0] pair);
        logic signed [16:0] base;
        logic signed [16:0] addend;
        base = restart ? 17'sd0 : sum;
        addend = signed'({{6{pair[10]}}, pair});
        return negate ? base - addend : base + addend;
    endfunction

    // realignment
    logic [31:0] previous;
    logic [15:0] early;
    logic [15:0] late;
    logic [5:0]  pair_count;
    logic [5:0]  pair_index;

    assign early = word_offset == 2'd0 ? word[15:0]
                 : word_offset == 2'd1 ? word[31:16]
                 : word_offset == 2'd2 ? previous[15:0]
                 : previous[31:16];
    assign late = word_offset == 2'd0 ? word[47:32]
                : word_offset == 2'd1 ? word[63:48]
                : word_offset == 2'd2 ? word[15:0]
                : word[31:16];

    // the first word at offset 2 or 3 only fills the previous-word register
    assign pair_step = word_valid && !(word_first && word_offset[1]);
    assign pair_index = word_first ? 6'd0 : pair_count;

    logic        align_valid;
    logic [15:0] align_early;
    logic [15:0] align_late;
    logic [1:0]  align_chip_i;
    logic [1:0]  align_chip_q;
    logic        align_first;
    logic        align_last;
    logic        align_ack_negate;
    logic        align_noise_negate;
    logic        align_slot;
    logic        previous_clk;
    logic        align_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= 6'd0;
            align_valid <= 1'b0;
        end else begin
            if (pair_step) begin
                pair_count <= pair_index + 6'd1;
            end else if (word_valid) begin
                pair_count <= 6'd0;
            end

            align_valid <= pair_step;
        end
    end

    clock_gate u_gate_previous (
        .clk         (clk),
        .enable      (word_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always_ff @(posedge previous_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 32'd0;
        end else begin
            previous <= word[63:32];
        end
    end

    clock_gate u_gate_align (
        .clk         (clk),
        .enable      (pair_step || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (align_clk)
    );

    always_ff @(posedge align_clk or negedge rst_n) begin
        if (!rst_n) begin
            align_early <= 16'd0;
            align_late <= 16'd0;
            align_chip_i <= 2'd0;
            align_chip_q <= 2'd0;
            align_first <= 1'b0;
            align_last <= 1'b0;
            align_ack_negate <= 1'b0;
            align_noise_negate <= 1'b0;
            align_slot <= 1'b0;
        end else begin
            align_early <= early;
            align_late <= late;
            align_chip_i <= chip_i;
            align_chip_q <= chip_q;
            align_first <= pair_index == 6'd0;
            align_last <= pair_index == 6'd63;
            align_ack_negate <= pair_index[1];
            align_noise_negate <= pair_index[2];
            align_slot <= word_slot;
        end
    end

    // despread both chips and add them
    logic               pair_valid;
    logic signed [10:0] pair_i;
    logic signed [10:0] pair_q;
    logic               pair_first;
    logic               pair_last;
    logic               pair_ack_negate;
    logic               pair_noise_negate;
    logic               pair_slot;
    logic               pair_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= align_valid;
        end
    end

    clock_gate u_gate_pair (
        .clk         (clk),
        .enable      (align_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_i <= 11'sd0;
            pair_q <= 11'sd0;
            pair_first <= 1'b0;
            pair_last <= 1'b0;
            pair_ack_negate <= 1'b0;
            pair_noise_negate <= 1'b0;
            pair_slot <= 1'b0;
        end else begin
            pair_i <= spread(align_chip_i[0], align_early[15:8]) + spread(align_chip_q[0], align_early[7:0])
                    + spread(align_chip_i[1], align_late[15:8]) + spread(align_chip_q[1], align_late[7:0]);
            pair_q <= spread(align_chip_i[0], align_early[7:0]) - spread(align_chip_q[0], align_early[15:8])
                    + spread(align_chip_i[1], align_late[7:0]) - spread(align_chip_q[1], align_late[15:8]);
            pair_first <= align_first;
            pair_last <= align_last;
            pair_ack_negate <= align_ack_negate;
            pair_noise_negate <= align_noise_negate;
            pair_slot <= align_slot;
        end
    end

    // accumulators
    logic sums_clk;

    // sums wait here only while post-processing holds the other slot's finger, so no third
    // finger can start and overwrite them
    clock_gate u_gate_sums (
        .clk         (clk),
        .enable      (pair_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (sums_clk)
    );

    always_ff @(posedge sums_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_i <= 17'sd0;
            pilot_q <= 17'sd0;
            ack_i <= 17'sd0;
            ack_q <= 17'sd0;
            noise_i <= 17'sd0;
            noise_q <= 17'sd0;
        end else begin
            pilot_i <= accumulate(pilot_i, pair_first, 1'b0, pair_i);
            pilot_q <= accumulate(pilot_q, pair_first, 1'b0, pair_q);
            ack_i <= accumulate(ack_i, pair_first, pair_ack_negate, pair_i);
            ack_q <= accumulate(ack_q, pair_first, pair_ack_negate, pair_q);
            noise_i <= accumulate(noise_i, pair_first, pair_noise_negate, pair_i);
            noise_q <= accumulate(noise_q, pair_first, pair_noise_negate, pair_q);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_valid <= 1'b0;
            sums_slot <= 1'b0;
        end else begin
            if (pair_valid && pair_last) begin
                sums_valid <= 1'b1;
                sums_slot <= pair_slot;
            end else if (sums_taken) begin
                sums_valid <= 1'b0;
            end
        end
    end

endmodule

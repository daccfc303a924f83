module lane_context (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        take,
    input  logic [7:0]  take_finger,
    input  logic        load_word0,
    input  logic        load_word1,
    input  logic [63:0] load_data,
    input  logic        step,
    input  logic        finish,
    input  logic [10:0] new_pilot_i,
    input  logic [10:0] new_pilot_q,
    input  logic        disable_finger,
    input  logic [13:0] write_position,
    output logic [7:0]  finger,
    output logic [63:0] word0,
    output logic [63:0] word1,
    output logic [1:0]  chip_i,
    output logic [1:0]  chip_q,
    output logic [5:0]  user,
    output logic [3:0]  group,
    output logic [3:0]  batch,
    output logic [13:0] start,
    output logic [10:0] pilot_i,
    output logic [10:0] pilot_q,
    output logic        fresh,
    output logic        stale
);

    logic        enable;
    logic [14:0] pn_i;
    logic [14:0] pn_q;
    logic [41:0] long_code;
    logic [14:0] next_pn_i;
    logic [14:0] next_pn_q;
    logic [41:0] next_long_code;
    logic [13:0] age;
    logic        pn_clk;
    logic        long_code_clk;

    // code generators, two chips per step
    lane_code_step #(.WIDTH(15), .TAPS(15'h23A1), .INSERTED_ZERO(1'b1)) u_step_pn_i (
        .state    (pn_i),
        .advanced (next_pn_i)
    );

    lane_code_step #(.WIDTH(15), .TAPS(15'h1C79), .INSERTED_ZERO(1'b1)) u_step_pn_q (
        .state    (pn_q),
        .advanced (next_pn_q)
    );

    lane_code_step #(.WIDTH(42), .TAPS(42'h0A8E6F04EF)) u_step_long_code (
        .state    (long_code),
        .advanced (next_long_code)
    );

    assign chip_i = pn_i[1:0] ^ long_code[1:0];
    assign chip_q = pn_q[1:0] ^ long_code[1:0];

    // code registers
    clock_gate u_gate_pn (
        .clk         (clk),
        .enable      ((load_word0 || step) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pn_clk)
    );

    always_ff @(posedge pn_clk or negedge rst_n) begin
        if (!rst_n) begin
            pn_i <= 15'd0;
            pn_q <= 15'd0;
        end else if (step) begin
            pn_i <= next_pn_i;
            pn_q <= next_pn_q;
        end else begin
            pn_i <= load_data[62:48];
            pn_q <= load_data[47:33];
        end
    end

    clock_gate u_gate_long_code (
        .clk         (clk),
        .enable      ((load_word1 || step) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (long_code_clk)
    );

    always_ff @(posedge long_code_clk or negedge rst_n) begin
        if (!rst_n) begin
            long_code <= 42'd0;
        end else if (step) begin
            long_code <= next_long_code;
        end else begin
            long_code <= load_data[63:22];
        end
    end

    // finger fields
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finger <= 8'd0;
            enable <= 1'b0;
            user <= 6'd0;
            group <= 4'd0;
            batch <= 4'd0;
            start <= 14'd0;
            pilot_i <= 11'd0;
            pilot_q <= 11'd0;
        end else begin
            if (take) begin
                finger <= take_finger;
            end

            if (load_word0) begin
                enable <= load_data[63];
                user <= load_data[32:27];
                group <= load_data[26:23];
                batch <= load_data[22:19];
                start <= load_data[18:5];
            end

            if (load_word1) begin
                pilot_i <= load_data[21:11];
                pilot_q <= load_data[10:0];
            end

            // next batch
            if (finish) begin
                start <= start + 14'd256;
                batch <= (batch == 4'd11) ? 4'd0 : batch + 4'd1;
                group <= (batch == 4'd11) ? group + 4'd1 : group;
                pilot_i <= new_pilot_i;
                pilot_q <= new_pilot_q;
            end

            if (disable_finger) begin
                enable <= 1'b0;
            end
        end
    end

    assign word0 = {enable, pn_i, pn_q, user, group, batch, start, 5'd0};
    assign word1 = {long_code, pilot_i, pilot_q};

    // due window in samples
    assign age = write_position - start;
    assign fresh = enable && age >= 14'd260 && age <= 14'd1000;
    assign stale = enable && age >= 14'd1001 && age <= 14'd8191;

endmodule

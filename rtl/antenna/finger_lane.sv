module finger_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        queue_valid,
    input  logic [7:0]  queue_finger,
    output logic        queue_take,
    output logic        ctx_request,
    output logic        ctx_store,
    output logic [7:0]  ctx_finger,
    output logic [63:0] ctx_word0,
    output logic [63:0] ctx_word1,
    input  logic        ctx_grant,
    input  logic        ctx_load_valid,
    input  logic        ctx_load_index,
    input  logic [63:0] ctx_load_data,
    output logic [1:0]  held_valid,
    output logic [15:0] held_finger,
    output logic        buffer_read,
    output logic [7:0]  buffer_address,
    input  logic        buffer_busy,
    input  logic        read_issued,
    input  logic        buffer_data_valid,
    input  logic [63:0] buffer_data,
    input  logic [13:0] write_position,
    output logic        result_valid,
    output logic [63:0] result_data,
    input  logic        result_ready
);

    typedef enum logic [3:0] {
        IDLE,
        LOAD,
        FETCH,
        CHECK,
        READY,
        RUN,
        POST,
        STORE,
        LEAVE
    } slot_state_t;

    slot_state_t [1:0] state;
    slot_state_t [1:0] next_state;

    logic [1:0]        take_into;
    logic [1:0]        load_word0;
    logic [1:0]        load_word1;
    logic [1:0]        step;
    logic [1:0]        finish;
    logic [1:0]        disable_finger;
    logic [1:0][7:0]   finger;
    logic [1:0][63:0]  word0;
    logic [1:0][63:0]  word1;
    logic [1:0][1:0]   chip_i;
    logic [1:0][1:0]   chip_q;
    logic [1:0][5:0]   user;
    logic [1:0][3:0]   group;
    logic [1:0][3:0]   batch;
    logic [1:0][13:0]  start;
    logic [1:0][10:0]  pilot_i;
    logic [1:0][10:0]  pilot_q;
    logic [1:0]        fresh;
    logic [1:0]        stale;

    logic               post_busy;
    logic               post_finish;
    logic               post_slot;
    logic signed [10:0] new_pilot_i;
    logic signed [10:0] new_pilot_q;

    // finger contexts
    for (genvar s = 0; s < 2; s++) begin : g_slot
        lane_context u_context (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .take           (take_into[s]),
            .take_finger    (queue_finger),
            .load_word0     (load_word0[s]),
            .load_word1     (load_word1[s]),
            .load_data      (ctx_load_data),
            .step           (step[s]),
            .finish         (finish[s]),
            .new_pilot_i    (new_pilot_i),
            .new_pilot_q    (new_pilot_q),
            .disable_finger (disable_finger[s]),
            .write_position (write_position),
            .finger         (finger[s]),
            .word0          (word0[s]),
            .word1          (word1[s]),
            .chip_i         (chip_i[s]),
            .chip_q         (chip_q[s]),
            .user           (user[s]),
            .group          (group[s]),
            .batch          (batch[s]),
            .start          (start[s]),
            .pilot_i        (pilot_i[s]),
            .pilot_q        (pilot_q[s]),
            .fresh          (fresh[s]),
            .stale          (stale[s])
        );
    end

    // slot conditions
    logic [1:0] idle;
    logic [1:0] loading;
    logic [1:0] load_wanted;
    logic [1:0] store_wanted;
    logic [1:0] ready;
    logic [1:0] slot_ready;

    for (genvar s = 0; s < 2; s++) begin : g_condition
        assign idle[s] = state[s] == IDLE;
        assign loading[s] = state[s] == LOAD || state[s] == FETCH || state[s] == CHECK;
        assign load_wanted[s] = state[s] == LOAD;
        assign store_wanted[s] = state[s] == STORE;
        assign ready[s] = state[s] == READY;
        assign held_valid[s] = !idle[s];
    end

    assign held_finger = {finger[1], finger[0]};

    // ready queue, one load at a time
    logic take;
    logic take_slot;
    logic load_slot;

    assign queue_take = |idle && !(|loading);
    assign take = queue_valid && queue_take;
    assign take_slot = !idle[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_slot <= 1'b0;
        end else if (take) begin
            load_slot <= take_slot;
        end
    end

    // context port request
    // ctx_slot holds through the cycle after a grant, so the store words stay stable while the
    // port writes word 1
    logic ctx_slot;
    logic granted;

    assign granted = ctx_request && ctx_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_request <= 1'b0;
            ctx_store <= 1'b0;
            ctx_slot <= 1'b0;
        end else if (ctx_request) begin
            if (ctx_grant) begin
                ctx_request <= 1'b0;
            end
        end else if (|store_wanted) begin
            ctx_request <= 1'b1;
            ctx_store <= 1'b1;
            ctx_slot <= !store_wanted[0];
        end else if (|load_wanted) begin
            ctx_request <= 1'b1;
            ctx_store <= 1'b0;
            ctx_slot <= !load_wanted[0];
        end
    end

    assign ctx_finger = finger[ctx_slot];
    assign ctx_word0 = word0[ctx_slot];
    assign ctx_word1 = word1[ctx_slot];

    // buffer reads
    logic        read_first;
    logic        read_slot;
    logic [1:0]  read_offset;
    logic [6:0]  read_remaining;
    logic        read_done;
    logic        start_run;
    logic        start_slot;
    logic [9:0]  start_sample;
    logic        read_clk;

    assign read_done = buffer_read && !buffer_busy && read_remaining == 7'd0;
    assign start_run = (!buffer_read || read_done) && |ready;
    assign start_slot = !ready[0];
    assign start_sample = 10'(start[start_slot]);

    // the enable equals start_run || (buffer_read && !buffer_busy), with READY taken from
    // slot_ready so that it stays two levels deep
    clock_gate u_gate_read (
        .clk         (clk),
        .enable      ((buffer_read ? !buffer_busy : |slot_ready) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_read <= 1'b0;
            buffer_address <= 8'd0;
            read_remaining <= 7'd0;
            read_first <= 1'b0;
        end else if (start_run) begin
            buffer_read <= 1'b1;
            buffer_address <= start_sample[9:2];
            read_remaining <= start_sample[1] ? 7'd64 : 7'd63;
            read_first <= 1'b1;
        end else begin
            buffer_read <= read_remaining != 7'd0;
            buffer_address <= buffer_address + 8'd1;
            read_remaining <= read_remaining - 7'd1;
            read_first <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= 1'b0;
            read_offset <= 2'd0;
        end else if (start_run) begin
            read_slot <= start_slot;
            read_offset <= start_sample[1:0];
        end
    end

    // read tags follow the data, which returns two cycles after the read
    logic       issue_first;
    logic       issue_slot;
    logic [1:0] issue_offset;
    logic       word_first;
    logic       word_slot;
    logic [1:0] word_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_first <= 1'b0;
            issue_slot <= 1'b0;
            issue_offset <= 2'd0;
            word_first <= 1'b0;
            word_slot <= 1'b0;
            word_offset <= 2'd0;
        end else begin
            issue_first <= read_first;
            issue_slot <= read_slot;
            issue_offset <= read_offset;
            word_first <= issue_first;
            word_slot <= issue_slot;
            word_offset <= issue_offset;
        end
    end

    // code steps
    // the step is decoded from the issue tags a cycle before the despreader's pair_step, so the
    // code gates in the contexts open from a flop
    logic pair_next;

    assign pair_next = read_issued && !(issue_first && issue_offset[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 2'b00;
        end else begin
            step <= {pair_next && issue_slot, pair_next && !issue_slot};
        end
    end

    // despreading
    logic               sums_valid;
    logic               sums_slot;
    logic               sums_taken;
    logic signed [16:0] pilot_sum_i;
    logic signed [16:0] pilot_sum_q;
    logic signed [16:0] ack_sum_i;
    logic signed [16:0] ack_sum_q;
    logic signed [16:0] noise_sum_i;
    logic signed [16:0] noise_sum_q;

    lane_despread u_despread (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .word_valid  (buffer_data_valid),
        .word        (buffer_data),
        .word_first  (word_first),
        .word_offset (word_offset),
        .word_slot   (word_slot),
        .chip_i      (chip_i[word_slot]),
        .chip_q      (chip_q[word_slot]),
        .pair_step   (),
        .sums_valid  (sums_valid),
        .sums_slot   (sums_slot),
        .sums_taken  (sums_taken),
        .pilot_i     (pilot_sum_i),
        .pilot_q     (pilot_sum_q),
        .ack_i       (ack_sum_i),
        .ack_q       (ack_sum_q),
        .noise_i     (noise_sum_i),
        .noise_q     (noise_sum_q)
    );

    assign sums_taken = sums_valid && !post_busy;

    // post-processing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_slot <= 1'b0;
        end else if (sums_taken) begin
            post_slot <= sums_slot;
        end
    end

    lane_post u_post (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (sums_taken),
        .pilot_sum_i    (pilot_sum_i),
        .pilot_sum_q    (pilot_sum_q),
        .ack_sum_i      (ack_sum_i),
        .ack_sum_q      (ack_sum_q),
        .noise_sum_i    (noise_sum_i),
        .noise_sum_q    (noise_sum_q),
        .estimate_i     (pilot_i[post_slot]),
        .estimate_q     (pilot_q[post_slot]),
        .user           (user[post_slot]),
        .group          (group[post_slot]),
        .batch          (batch[post_slot]),
        .busy           (post_busy),
        .new_estimate_i (new_pilot_i),
        .new_estimate_q (new_pilot_q),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .result_ready   (result_ready)
    );

    // the slot advances once its result is taken, because the result word shows its fields until then
    assign post_finish = result_valid && result_ready;

    // slot states
    // LEAVE keeps the finger held in the cycle after its store grant, while word 1 is written
    for (genvar s = 0; s < 2; s++) begin : g_state
        assign take_into[s] = take && take_slot == s;
        assign load_word0[s] = ctx_load_valid && !ctx_load_index && load_slot == s;
        assign load_word1[s] = ctx_load_valid && ctx_load_index && load_slot == s;
        assign finish[s] = post_finish && post_slot == s;
        assign disable_finger[s] = state[s] == CHECK && stale[s];

        always_comb begin
            next_state[s] = state[s];
            case (state[s])
                IDLE: begin
                    if (take_into[s]) begin
                        next_state[s] = LOAD;
                    end
                end
                LOAD: begin
                    if (granted && ctx_slot == s) begin
                        next_state[s] = FETCH;
                    end
                end
                FETCH: begin
                    if (load_word1[s]) begin
                        next_state[s] = CHECK;
                    end
                end
                CHECK: begin
                    if (fresh[s]) begin
                        next_state[s] = READY;
                    end else if (stale[s]) begin
                        next_state[s] = STORE;
                    end else begin
                        next_state[s] = IDLE;
                    end
                end
                READY: begin
                    if (start_run && start_slot == s) begin
                        next_state[s] = RUN;
                    end
                end
                RUN: begin
                    if (sums_taken && sums_slot == s) begin
                        next_state[s] = POST;
                    end
                end
                POST: begin
                    if (post_finish && post_slot == s) begin
                        next_state[s] = STORE;
                    end
                end
                STORE: begin
                    if (granted && ctx_slot == s) begin
                        next_state[s] = LEAVE;
                    end
                end
                default: begin
                    next_state[s] = IDLE;
                end
            endcase
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                state[s] <= IDLE;
                slot_ready[s] <= 1'b0;
            end else begin
                state[s] <= next_state[s];
                slot_ready[s] <= next_state[s] == READY;
            end
        end
    end

endmodule

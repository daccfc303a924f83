module lane_code_step #(
    parameter int WIDTH = 15,
    parameter logic [WIDTH-1:0] TAPS = '0,
    parameter bit INSERTED_ZERO = 1'b0
) (
    input  logic [WIDTH-1:0] state,
    output logic [WIDTH-1:0] advanced
);

    logic             state_run;
    logic             halfway_run;
    logic [WIDTH-1:0] halfway;

    // the feedback is inverted while every bit above bit 0 is zero, so state 1 is followed by the zero state
    // and the zero state by the top bit alone, which inserts a zero after the run of WIDTH - 1 zeros
    assign state_run = INSERTED_ZERO && state[WIDTH-1:1] == '0;
    assign halfway = {^(state & TAPS) ^ state_run, state[WIDTH-1:1]};

    assign halfway_run = INSERTED_ZERO && halfway[WIDTH-1:1] == '0;
    assign advanced = {^(halfway & TAPS) ^ halfway_run, halfway[WIDTH-1:1]};

endmodule

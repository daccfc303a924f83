module lane_code_step #(
    parameter int WIDTH = 15,
    parameter logic [WIDTH-1:0] TAPS = '0
) (
    input  logic [WIDTH-1:0] state,
    output logic [WIDTH-1:0] advanced
);

    logic [WIDTH-1:0] halfway;

    assign halfway = {^(state & TAPS), state[WIDTH-1:1]};
    assign advanced = {^(halfway & TAPS), halfway[WIDTH-1:1]};

endmodule

module split_adder #(
  parameter int WIDTH = 19,
  parameter int LOW = 9
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry,
  output logic [WIDTH-1:0] sum
);

  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0] low;

  // both upper halves are kept, because synthesis otherwise folds them back into one ripple chain
  (* keep *)
  logic [HIGH-1:0] high;
  (* keep *)
  logic [HIGH-1:0] high_carried;

  assign low = (LOW + 1)'(a[LOW-1:0]) + (LOW + 1)'(b[LOW-1:0]) + (LOW + 1)'(carry);
  assign high = a[WIDTH-1:LOW] + b[WIDTH-1:LOW];
  assign high_carried = a[WIDTH-1:LOW] + b[WIDTH-1:LOW] + HIGH'(1);
  assign sum = {low[LOW] ? high_carried : high, low[LOW-1:0]};

endmodule

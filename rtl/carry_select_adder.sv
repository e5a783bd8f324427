// Wide add in two parts. The low LOW bits add with the carry in, and the high
// bits are added for both carries and picked by the low carry out. Synthesis
// maps many parallel 30-bit adds with long ripple sections but keeps 15-bit ones
// fast, so no carry chain here is longer than max(LOW, WIDTH - LOW) bits.
module carry_select_adder #(
  parameter int WIDTH = 30,
  parameter int LOW = 15
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [LOW:0] low_sum;
  logic [WIDTH-LOW-1:0] high_sum_zero;
  logic [WIDTH-LOW-1:0] high_sum_one;

  assign low_sum = {1'b0, a[LOW-1:0]} + {1'b0, b[LOW-1:0]} + (LOW + 1)'(carry_in);
  assign high_sum_zero = a[WIDTH-1:LOW] + b[WIDTH-1:LOW];
  assign high_sum_one = a[WIDTH-1:LOW] + b[WIDTH-1:LOW] + 1'b1;
  assign sum = {low_sum[LOW] ? high_sum_one : high_sum_zero, low_sum[LOW-1:0]};

endmodule

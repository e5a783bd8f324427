// Wide add in two or three parts. The low LOW bits add with the carry in, and each
// part above them is added for both carries and picked by the carry out below it.
// Synthesis maps many parallel 30-bit adds with long ripple sections but keeps 15-bit
// ones fast, so no carry chain here is longer than the widest part. MIDDLE = 0 gives
// two parts.
module carry_select_adder #(
  parameter int WIDTH = 30,
  parameter int LOW = 15,
  parameter int MIDDLE = 0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);
  localparam int HIGH_LSB = LOW + MIDDLE;

  logic [LOW:0] low_sum;
  logic [WIDTH-HIGH_LSB-1:0] high_sum_zero;
  logic [WIDTH-HIGH_LSB-1:0] high_sum_one;
  logic high_carry;

  assign low_sum = {1'b0, a[LOW-1:0]} + {1'b0, b[LOW-1:0]} + (LOW + 1)'(carry_in);
  assign high_sum_zero = a[WIDTH-1:HIGH_LSB] + b[WIDTH-1:HIGH_LSB];
  assign high_sum_one = a[WIDTH-1:HIGH_LSB] + b[WIDTH-1:HIGH_LSB] + 1'b1;

  if (MIDDLE == 0) begin : g_two
    assign high_carry = low_sum[LOW];
    assign sum = {high_carry ? high_sum_one : high_sum_zero, low_sum[LOW-1:0]};
  end else begin : g_three
    logic [MIDDLE:0] middle_sum_zero;
    logic [MIDDLE:0] middle_sum_one;
    logic [MIDDLE:0] middle_sum;

    assign middle_sum_zero = {1'b0, a[HIGH_LSB-1:LOW]} + {1'b0, b[HIGH_LSB-1:LOW]};
    assign middle_sum_one = {1'b0, a[HIGH_LSB-1:LOW]} + {1'b0, b[HIGH_LSB-1:LOW]} + (MIDDLE + 1)'(1);
    assign middle_sum = low_sum[LOW] ? middle_sum_one : middle_sum_zero;
    assign high_carry = middle_sum[MIDDLE];
    assign sum = {high_carry ? high_sum_one : high_sum_zero, middle_sum[MIDDLE-1:0], low_sum[LOW-1:0]};
  end

endmodule

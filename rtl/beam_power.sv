// Squared magnitude I^2 + Q^2 of the six beams of a lane, exact in 30 bits and
// taken straight from the row module's output register. With x = r - s 2^15
// (r the low 15 bits, s the sign) the square is r^2 - s r 2^16 modulo 2^30, so
// every partial product is a gate on the input bits. Both squares of a beam share
// one carry-save tree, which is registered before the final add.
module beam_power #(
  parameter int SIDE = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic in_valid,
  input  logic [191:0] in_data,
  input  logic [SIDE-1:0] in_side,
  output logic out_valid,
  output logic [179:0] out_power,
  output logic [SIDE-1:0] out_side,
  output logic idle
);

  // carry-save register, carry-propagate add
  localparam int LATENCY = 2;
  localparam int WIDTH = 30;

  // Rows 0 to 6 hold the pairs (i, j) and (i + 7, j) with i < j at column i + j + 1,
  // row 7 the squares r_i at 2i, and row 8 the negated s r_j at 16 + j. Negating
  // b 2^k gives ~b 2^k - 2^k, and these offsets sum to 2^16 modulo 2^30.
  function automatic logic [8:0][WIDTH-1:0] square_rows(input logic signed [15:0] x);
    logic [14:0] r;
    logic [8:0][WIDTH-1:0] rows;
    r = x[14:0];
    rows = '0;
    for (int i = 0; i < 7; i++) begin
      for (int j = i + 1; j < 15; j++) begin
        rows[i][i + j + 1] = r[i] & r[j];
      end
      for (int j = i + 8; j < 15; j++) begin
        rows[i][i + j + 8] = r[i + 7] & r[j];
      end
    end
    for (int i = 0; i < 15; i++) begin
      rows[7][2 * i] = r[i];
    end
    for (int j = 0; j < 14; j++) begin
      rows[8][16 + j] = ~(x[15] & r[j]);
    end
    return rows;
  endfunction

  // the offsets of both squares
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(2 ** 17);

  // The registers run free, so the clock gate test input has no use here.
  logic unused_test_enable;

  assign unused_test_enable = test_enable;

  // valid and sideband
  logic [LATENCY-1:0] valid_pipe;
  logic [SIDE-1:0] side_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side_pipe[0] <= in_side;
    for (int stage = 1; stage < LATENCY; stage++) begin
      side_pipe[stage] <= side_pipe[stage - 1];
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_side = side_pipe[LATENCY-1];
  assign idle = ~|valid_pipe;

  for (genvar kr = 0; kr < 6; kr++) begin : beam
    logic signed [15:0] amplitude_i;
    logic signed [15:0] amplitude_q;
    logic [18:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    logic [1:0][WIDTH-1:0] saved;
    logic [WIDTH-1:0] resolved;
    logic [WIDTH-1:0] total;

    assign amplitude_i = in_data[32 * kr +: 16];
    assign amplitude_q = in_data[32 * kr + 16 +: 16];
    assign rows = {square_rows(amplitude_i), square_rows(amplitude_q), OFFSET};

    carry_save_tree #(.WIDTH(WIDTH), .COUNT(19)) tree (.rows(rows), .sum(sum), .carry(carry));

    carry_select_adder #(.WIDTH(WIDTH), .LOW(15)) adder (
      .a(saved[0]),
      .b(saved[1]),
      .carry_in(1'b0),
      .sum(resolved)
    );

    always_ff @(posedge clk) begin
      saved <= {carry, sum};
      total <= resolved;
    end

    assign out_power[30 * kr +: 30] = total;
  end

endmodule

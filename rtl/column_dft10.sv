// 10-point DFT of one antenna row as a 2 x 5 prime-factor transform. The row
// comes in the Good-Thomas input-map order, so the radix-2 butterflies pair
// positions n2 and 5 + n2, and a Winograd 5-point module takes each butterfly
// output. The butterflies work straight on in_data, which the ingest drives from
// its output register. Bins leave in natural order, rounded to 12 bits, LATENCY
// cycles after the row, and the sideband is delayed alongside.
module column_dft10 #(
  parameter int SIDE = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic in_valid,
  input  logic [239:0] in_data,
  input  logic [SIDE-1:0] in_side,
  output logic out_valid,
  output logic [239:0] out_data,
  output logic [SIDE-1:0] out_side,
  output logic idle
);

  // butterflies and five Winograd stages
  localparam int LATENCY = 6;

  // bin (5 k1 + 6 k2) mod 10 is output k2 of branch k1
  localparam int BIN_EVEN [5] = '{0, 6, 2, 8, 4};
  localparam int BIN_ODD [5] = '{5, 1, 7, 3, 9};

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

  // samples by position
  logic signed [11:0] x_re [10];
  logic signed [11:0] x_im [10];

  always_comb begin
    for (int position = 0; position < 10; position++) begin
      x_re[position] = in_data[24 * position +: 12];
      x_im[position] = in_data[24 * position + 12 +: 12];
    end
  end

  // radix-2 butterflies
  logic signed [12:0] even_re [5];
  logic signed [12:0] even_im [5];
  logic signed [12:0] odd_re [5];
  logic signed [12:0] odd_im [5];

  always_ff @(posedge clk) begin
    for (int n2 = 0; n2 < 5; n2++) begin
      even_re[n2] <= x_re[n2] + x_re[5 + n2];
      even_im[n2] <= x_im[n2] + x_im[5 + n2];
      odd_re[n2] <= x_re[n2] - x_re[5 + n2];
      odd_im[n2] <= x_im[n2] - x_im[5 + n2];
    end
  end

  // 5-point transforms
  logic signed [11:0] even_y_re [5];
  logic signed [11:0] even_y_im [5];
  logic signed [11:0] odd_y_re [5];
  logic signed [11:0] odd_y_im [5];

  winograd5 even_branch (
    .clk(clk),
    .z_re(even_re),
    .z_im(even_im),
    .y_re(even_y_re),
    .y_im(even_y_im)
  );

  winograd5 odd_branch (
    .clk(clk),
    .z_re(odd_re),
    .z_im(odd_im),
    .y_re(odd_y_re),
    .y_im(odd_y_im)
  );

  // natural bin order
  always_comb begin
    out_data = '0;
    for (int k2 = 0; k2 < 5; k2++) begin
      out_data[24 * BIN_EVEN[k2] +: 12] = even_y_re[k2];
      out_data[24 * BIN_EVEN[k2] + 12 +: 12] = even_y_im[k2];
      out_data[24 * BIN_ODD[k2] +: 12] = odd_y_re[k2];
      out_data[24 * BIN_ODD[k2] + 12 +: 12] = odd_y_im[k2];
    end
  end

endmodule

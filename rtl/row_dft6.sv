// 6-point DFT across the antenna rows for one column bin, as a 2 x 3 prime-factor
// transform with a Winograd 3-point module on each radix-2 branch. The lane input
// comes in the 6-point input order, so the butterflies pair positions n2 and
// 3 + n2, and they work straight on in_data from the crossbar's lane register.
// The products are carry-save trees of canonical-signed-digit terms with one
// rounding per output, and the six beams leave in kr order LATENCY cycles after
// the input.
module row_dft6 #(
  parameter int SIDE = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic in_valid,
  input  logic [143:0] in_data,
  input  logic [SIDE-1:0] in_side,
  output logic out_valid,
  output logic [191:0] out_data,
  output logic [SIDE-1:0] out_side,
  output logic idle
);

  // butterflies, pre-additions, product trees, carry-propagate add
  localparam int LATENCY = 4;
  localparam int WIDTH = 30;
  localparam int OPERAND = 14;

  // part index
  localparam int RE = 0;
  localparam int IM = 1;

  // beam row (3 k1 + 4 k2) mod 6 is output k2 of branch k1
  localparam int BEAM_ROW [2][3] = '{'{0, 4, 2}, '{3, 1, 5}};

  typedef logic [WIDTH-1:0] row_t;
  typedef logic signed [OPERAND-1:0] operand_t;

  // Term +-v 2^shift as a row without sign extension. A positive term inverts
  // the sign bit and a negative one the other bits, which adds a fixed offset
  // to the row, and the constant row of each tree takes the offsets back out.
  function automatic row_t term(input operand_t v, input int shift, input bit negative);
    operand_t pattern;
    if (negative) begin
      pattern = {v[OPERAND-1], ~v[OPERAND-2:0]};
    end else begin
      pattern = {~v[OPERAND-1], v[OPERAND-2:0]};
    end
    return row_t'(unsigned'(pattern)) << shift;
  endfunction

  function automatic row_t total(input logic [7:0][WIDTH-1:0] rows);
    row_t sum;
    sum = '0;
    for (int index = 0; index < 8; index++) begin
      sum += rows[index];
    end
    return sum;
  endfunction

  // s1 +- m2 with s1 = m0 + m1 = 2^14 z0 - 2^13 t1 and 14189 = 2^14 - 2^11 - 2^7 - 2^4 - 2^2 + 1
  function automatic logic [7:0][WIDTH-1:0] s1_m2_rows(input operand_t z0, input operand_t t1,
                                                       input operand_t difference, input bit negative);
    return {term(z0, 14, 1'b0), term(t1, 13, 1'b1), term(difference, 14, negative), term(difference, 11, !negative),
            term(difference, 7, !negative), term(difference, 4, !negative), term(difference, 2, !negative),
            term(difference, 0, negative)};
  endfunction

  // rounding offset 2^13 for B = round(Z / 2^14), indexed by the sign of m2
  localparam row_t CONSTANT [2] = '{row_t'(2 ** 13) - total(s1_m2_rows('0, '0, '0, 1'b0)),
                                    row_t'(2 ** 13) - total(s1_m2_rows('0, '0, '0, 1'b1))};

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
  logic signed [11:0] x [2][6];

  always_comb begin
    for (int position = 0; position < 6; position++) begin
      x[RE][position] = in_data[24 * position +: 12];
      x[IM][position] = in_data[24 * position + 12 +: 12];
    end
  end

  for (genvar k1 = 0; k1 < 2; k1++) begin : branch
    // butterflies
    logic signed [12:0] z [2][3];

    always_ff @(posedge clk) begin
      for (int part = 0; part < 2; part++) begin
        for (int n2 = 0; n2 < 3; n2++) begin
          if (k1 == 0) begin
            z[part][n2] <= x[part][n2] + x[part][3 + n2];
          end else begin
            z[part][n2] <= x[part][n2] - x[part][3 + n2];
          end
        end
      end
    end

    // pre-additions t1 = z1 + z2 and z1 - z2
    logic signed [12:0] z0 [2];
    operand_t t1 [2];
    operand_t difference [2];

    always_ff @(posedge clk) begin
      for (int part = 0; part < 2; part++) begin
        z0[part] <= z[part][0];
        t1[part] <= z[part][1] + z[part][2];
        difference[part] <= z[part][1] - z[part][2];
      end
    end

    // Z1 = s1 + m2 and Z2 = s1 - m2, where m2 = -j 14189 (z1 - z2) is
    // (14189 Im, -14189 Re), and Z0 = 2^14 (z0 + t1) needs no rounding
    logic signed [15:0] beam [2][3];

    for (genvar part = 0; part < 2; part++) begin : products
      localparam int OTHER = 1 - part;
      localparam bit Y1_NEGATIVE = part == IM;
      localparam bit Y2_NEGATIVE = part == RE;

      logic [1:0][WIDTH-1:0] y1_tree;
      logic [1:0][WIDTH-1:0] y2_tree;
      logic [14:0] y1_low;
      logic [14:0] y2_low;
      logic [1:0][15:0] y1_saved;
      logic [1:0][15:0] y2_saved;
      logic y1_carry;
      logic y2_carry;
      logic signed [14:0] z0_plus_t1;

      carry_save_tree #(.WIDTH(WIDTH), .COUNT(9)) y1_adder (
        .rows({s1_m2_rows(z0[part], t1[part], difference[OTHER], Y1_NEGATIVE), CONSTANT[Y1_NEGATIVE]}),
        .sum(y1_tree[0]),
        .carry(y1_tree[1])
      );

      carry_save_tree #(.WIDTH(WIDTH), .COUNT(9)) y2_adder (
        .rows({s1_m2_rows(z0[part], t1[part], difference[OTHER], Y2_NEGATIVE), CONSTANT[Y2_NEGATIVE]}),
        .sum(y2_tree[0]),
        .carry(y2_tree[1])
      );

      // Only bits 29:14 are kept, so the low halves reduce to their carry.
      assign y1_low = {1'b0, y1_tree[0][13:0]} + {1'b0, y1_tree[1][13:0]};
      assign y2_low = {1'b0, y2_tree[0][13:0]} + {1'b0, y2_tree[1][13:0]};

      always_ff @(posedge clk) begin
        y1_saved <= {y1_tree[1][29:14], y1_tree[0][29:14]};
        y2_saved <= {y2_tree[1][29:14], y2_tree[0][29:14]};
        y1_carry <= y1_low[14];
        y2_carry <= y2_low[14];
        z0_plus_t1 <= z0[part] + t1[part];
      end

      // high halves with the low carry, B = Z / 2^14
      always_ff @(posedge clk) begin
        beam[part][0] <= z0_plus_t1;
        beam[part][1] <= y1_saved[0] + y1_saved[1] + 16'(y1_carry);
        beam[part][2] <= y2_saved[0] + y2_saved[1] + 16'(y2_carry);
      end
    end

    for (genvar k2 = 0; k2 < 3; k2++) begin : place
      assign out_data[32 * BEAM_ROW[k1][k2] +: 16] = beam[RE][k2];
      assign out_data[32 * BEAM_ROW[k1][k2] + 16 +: 16] = beam[IM][k2];
    end
  end

endmodule

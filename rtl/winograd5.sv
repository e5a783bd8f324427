// Winograd 5-point DFT of one radix-2 branch of the column transform, with the
// constants scaled by 2^14 and each output rounded once to 12 bits (the DFT over
// 16). Two stages of narrow two-operand adds form the pre-additions, the products
// are reduced as carry-save trees of canonical-signed-digit terms, and two stages
// of carry-select adds finish the outputs. Sums wrap at 30 bits, which holds every
// rounded output exactly.
module winograd5 (
  input  logic clk,
  input  logic signed [12:0] z_re [5],
  input  logic signed [12:0] z_im [5],
  output logic signed [11:0] y_re [5],
  output logic signed [11:0] y_im [5]
);

  localparam int WIDTH = 30;
  localparam int OPERAND = 15;

  // part index
  localparam int RE = 0;
  localparam int IM = 1;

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

  function automatic row_t total(input logic [15:0][WIDTH-1:0] rows);
    row_t sum;
    sum = '0;
    for (int index = 0; index < 16; index++) begin
      sum += rows[index];
    end
    return sum;
  endfunction

  // 9159 = 2^13 + 2^10 - 2^6 + 2^3 - 1
  function automatic logic [4:0][WIDTH-1:0] times_9159(input operand_t v, input bit negative);
    return {term(v, 13, negative), term(v, 10, negative), term(v, 6, !negative), term(v, 3, negative),
            term(v, 0, !negative)};
  endfunction

  // 15582 = 2^14 - 2^10 + 2^8 - 2^5 - 2^1
  function automatic logic [4:0][WIDTH-1:0] times_15582(input operand_t v, input bit negative);
    return {term(v, 14, negative), term(v, 10, !negative), term(v, 8, negative), term(v, 5, !negative),
            term(v, 1, !negative)};
  endfunction

  // 25212 = 2^15 - 2^13 + 2^9 + 2^7 - 2^2
  function automatic logic [4:0][WIDTH-1:0] times_25212(input operand_t v, input bit negative);
    return {term(v, 15, negative), term(v, 13, !negative), term(v, 9, negative), term(v, 7, negative),
            term(v, 2, !negative)};
  endfunction

  // 5952 = 2^13 - 2^11 - 2^8 + 2^6
  function automatic logic [3:0][WIDTH-1:0] times_5952(input operand_t v, input bit negative);
    return {term(v, 13, negative), term(v, 11, !negative), term(v, 8, !negative), term(v, 6, negative)};
  endfunction

  // s2 = s1 + m2 and s4 = s1 - m2, with s1 = m0 + m1 = 2^14 z0 - 2^12 t5
  function automatic logic [6:0][WIDTH-1:0] s1_m2_rows(input operand_t z0, input operand_t t5,
                                                       input operand_t t1_minus_t2, input bit negative);
    return {term(z0, 14, 1'b0), term(t5, 12, 1'b1), times_9159(t1_minus_t2, negative)};
  endfunction

  // s3 = m3 - m4, where -j C t is (C Im t, -C Re t), so the imaginary part negates
  function automatic logic [9:0][WIDTH-1:0] s3_rows(input operand_t t3_plus_t4, input operand_t t4,
                                                    input bit negative);
    return {times_15582(t3_plus_t4, negative), times_25212(t4, !negative)};
  endfunction

  // s5 = m3 + m5, where j C t is (-C Im t, C Re t)
  function automatic logic [8:0][WIDTH-1:0] s5_rows(input operand_t t3_plus_t4, input operand_t t3,
                                                    input bit negative);
    return {times_15582(t3_plus_t4, negative), times_5952(t3, !negative)};
  endfunction

  localparam row_t S2_CONSTANT = -total(s1_m2_rows('0, '0, '0, 1'b0));
  localparam row_t S4_CONSTANT = -total(s1_m2_rows('0, '0, '0, 1'b1));
  localparam row_t S3_CONSTANT [2] = '{-total(s3_rows('0, '0, 1'b0)), -total(s3_rows('0, '0, 1'b1))};
  localparam row_t S5_CONSTANT [2] = '{-total(s5_rows('0, '0, 1'b0)), -total(s5_rows('0, '0, 1'b1))};

  logic signed [12:0] z [2][5];

  assign z[RE] = z_re;
  assign z[IM] = z_im;

  // pre-additions t1 to t4
  logic signed [12:0] z0 [2];
  logic signed [13:0] t1 [2];
  logic signed [13:0] t2 [2];
  logic signed [13:0] t3_early [2];
  logic signed [13:0] t4_early [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      z0[part] <= z[part][0];
      t1[part] <= z[part][1] + z[part][4];
      t2[part] <= z[part][2] + z[part][3];
      t3_early[part] <= z[part][1] - z[part][4];
      t4_early[part] <= z[part][3] - z[part][2];
    end
  end

  // t5, t1 - t2 and t3 + t4
  // Adding 8 to z0 adds 2^17 to every Z, which is the rounding offset of
  // Y = round(Z / 2^18), so the trees need no rounding constant of their own.
  logic signed [13:0] rounded_z0 [2];
  logic signed [14:0] t5 [2];
  logic signed [14:0] t1_minus_t2 [2];
  logic signed [14:0] t3_plus_t4 [2];
  logic signed [13:0] t3 [2];
  logic signed [13:0] t4 [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      rounded_z0[part] <= z0[part] + 14'sd8;
      t5[part] <= t1[part] + t2[part];
      t1_minus_t2[part] <= t1[part] - t2[part];
      t3_plus_t4[part] <= t3_early[part] + t4_early[part];
      t3[part] <= t3_early[part];
      t4[part] <= t4_early[part];
    end
  end

  // product trees, carry-save results registered
  logic [1:0][WIDTH-1:0] s2_saved [2];
  logic [1:0][WIDTH-1:0] s4_saved [2];
  logic [1:0][WIDTH-1:0] s3_saved [2];
  logic [1:0][WIDTH-1:0] s5_saved [2];
  logic signed [11:0] y0_early [2];

  for (genvar part = 0; part < 2; part++) begin : products
    localparam int OTHER = 1 - part;

    logic [1:0][WIDTH-1:0] s2_tree;
    logic [1:0][WIDTH-1:0] s4_tree;
    logic [1:0][WIDTH-1:0] s3_tree;
    logic [1:0][WIDTH-1:0] s5_tree;
    logic signed [15:0] z0_plus_t5;

    carry_save_tree #(.WIDTH(WIDTH), .COUNT(8)) s2_adder (
      .rows({s1_m2_rows(rounded_z0[part], t5[part], t1_minus_t2[part], 1'b0), S2_CONSTANT}),
      .sum(s2_tree[0]),
      .carry(s2_tree[1])
    );

    carry_save_tree #(.WIDTH(WIDTH), .COUNT(8)) s4_adder (
      .rows({s1_m2_rows(rounded_z0[part], t5[part], t1_minus_t2[part], 1'b1), S4_CONSTANT}),
      .sum(s4_tree[0]),
      .carry(s4_tree[1])
    );

    carry_save_tree #(.WIDTH(WIDTH), .COUNT(11)) s3_adder (
      .rows({s3_rows(t3_plus_t4[OTHER], t4[OTHER], part == IM), S3_CONSTANT[part]}),
      .sum(s3_tree[0]),
      .carry(s3_tree[1])
    );

    carry_save_tree #(.WIDTH(WIDTH), .COUNT(10)) s5_adder (
      .rows({s5_rows(t3_plus_t4[OTHER], t3[OTHER], part == IM), S5_CONSTANT[part]}),
      .sum(s5_tree[0]),
      .carry(s5_tree[1])
    );

    // Z0 = 2^14 (z0 + t5) rounds to (z0 + t5 + 8) >> 4
    assign z0_plus_t5 = rounded_z0[part] + t5[part];

    always_ff @(posedge clk) begin
      s2_saved[part] <= s2_tree;
      s4_saved[part] <= s4_tree;
      s3_saved[part] <= s3_tree;
      s5_saved[part] <= s5_tree;
      y0_early[part] <= z0_plus_t5[15:4];
    end
  end

  // resolve the carry-save pairs
  row_t s2 [2];
  row_t s4 [2];
  row_t s3 [2];
  row_t s5 [2];
  logic signed [11:0] y0_late [2];

  for (genvar part = 0; part < 2; part++) begin : resolve
    row_t s2_sum;
    row_t s4_sum;
    row_t s3_sum;
    row_t s5_sum;

    carry_select_adder #(.WIDTH(WIDTH), .LOW(15)) s2_adder (
      .a(s2_saved[part][0]),
      .b(s2_saved[part][1]),
      .carry_in(1'b0),
      .sum(s2_sum)
    );

    carry_select_adder #(.WIDTH(WIDTH), .LOW(15)) s4_adder (
      .a(s4_saved[part][0]),
      .b(s4_saved[part][1]),
      .carry_in(1'b0),
      .sum(s4_sum)
    );

    carry_select_adder #(.WIDTH(WIDTH), .LOW(15)) s3_adder (
      .a(s3_saved[part][0]),
      .b(s3_saved[part][1]),
      .carry_in(1'b0),
      .sum(s3_sum)
    );

    carry_select_adder #(.WIDTH(WIDTH), .LOW(15)) s5_adder (
      .a(s5_saved[part][0]),
      .b(s5_saved[part][1]),
      .carry_in(1'b0),
      .sum(s5_sum)
    );

    always_ff @(posedge clk) begin
      s2[part] <= s2_sum;
      s4[part] <= s4_sum;
      s3[part] <= s3_sum;
      s5[part] <= s5_sum;
      y0_late[part] <= y0_early[part];
    end
  end

  // Z1 = s2 + s3, Z2 = s4 + s5, Z3 = s4 - s5, Z4 = s2 - s3, each with the
  // rounding offset from z0, so Y is Z[29:18]
  logic signed [11:0] y [2][5];

  for (genvar part = 0; part < 2; part++) begin : outputs
    row_t y1_full;
    row_t y2_full;
    row_t y3_full;
    row_t y4_full;

    carry_select_adder #(.WIDTH(WIDTH), .LOW(18)) y1_adder (
      .a(s2[part]),
      .b(s3[part]),
      .carry_in(1'b0),
      .sum(y1_full)
    );

    carry_select_adder #(.WIDTH(WIDTH), .LOW(18)) y2_adder (
      .a(s4[part]),
      .b(s5[part]),
      .carry_in(1'b0),
      .sum(y2_full)
    );

    carry_select_adder #(.WIDTH(WIDTH), .LOW(18)) y3_adder (
      .a(s4[part]),
      .b(~s5[part]),
      .carry_in(1'b1),
      .sum(y3_full)
    );

    carry_select_adder #(.WIDTH(WIDTH), .LOW(18)) y4_adder (
      .a(s2[part]),
      .b(~s3[part]),
      .carry_in(1'b1),
      .sum(y4_full)
    );

    always_ff @(posedge clk) begin
      y[part][0] <= y0_late[part];
      y[part][1] <= y1_full[29:18];
      y[part][2] <= y2_full[29:18];
      y[part][3] <= y3_full[29:18];
      y[part][4] <= y4_full[29:18];
    end
  end

  assign y_re = y[RE];
  assign y_im = y[IM];

endmodule

// One running-average update, r = a + ((s - a + h) >>> w), in seven pipeline stages.
// The stored average is decoded to the 51-bit fixed-point word, updated with one wide
// adder or shifter per stage, then normalised in two stages and rounded once back into
// the 25-bit floating-point format. A clear valid bit (the UE's first band) makes a = 0 and w = 0,
// so r = s.
module average_update (
  input  logic        clk,
  input  logic [24:0] average,
  input  logic [40:0] band_sum,
  input  logic [3:0]  weight,
  input  logic        average_valid,
  output logic [24:0] new_average
);
  localparam int LATENCY = 7;

  // Stage 1: decode
  // The significand is shifted by e and the last bit dropped, which gives the (e - 1)
  // shift without a decrement, and m itself for e = 0. On a first band r = s whatever
  // a is, but a is still forced to zero because an unwritten SRAM word is X in simulation.
  logic [4:0]  exponent;
  logic [20:0] significand;
  logic [51:0] scaled;
  logic [50:0] stored_q;
  logic [40:0] band_sum_q;
  logic [3:0]  shift_q;

  assign exponent = average[24:20];
  assign significand = exponent == 5'd0 ? {average[19:0], 1'b0} : {1'b1, average[19:0]};
  assign scaled = 52'(significand) << exponent;

  always_ff @(posedge clk) begin
    stored_q <= average_valid ? scaled[51:1] : '0;
    band_sum_q <= band_sum;
    shift_q <= average_valid ? weight : 4'd0;
  end

  // Stage 2: d = s - a
  // The ten fraction bits of s are zero, so they only negate a and borrow from the
  // whole part. Writing the borrow out keeps the wide subtractor in one piece.
  logic        borrow;
  logic [41:0] whole_difference;
  logic [9:0]  fraction_difference;
  logic [51:0] difference_q;
  logic [50:0] stored_2_q;
  logic [3:0]  shift_2_q;

  assign borrow = stored_q[9:0] != '0;
  assign fraction_difference = 10'd0 - stored_q[9:0];
  assign whole_difference = {1'b0, band_sum_q} - {1'b0, stored_q[50:10]} - 42'(borrow);

  always_ff @(posedge clk) begin
    difference_q <= {whole_difference, fraction_difference};
    stored_2_q <= stored_q;
    shift_2_q <= shift_q;
  end

  // Stage 3: weighted step
  // (d + h) >>> w equals (d >>> w) plus bit w - 1 of d, so h enters the next adder as
  // its carry. r lies between a and s, so only the low 51 bits of the step are needed.
  logic [51:0] step;
  logic        round_up;
  logic [50:0] step_q;
  logic        round_up_q;
  logic [50:0] stored_3_q;

  assign step = $signed(difference_q) >>> shift_2_q;
  assign round_up = shift_2_q != 4'd0 && difference_q[6'(shift_2_q) - 6'd1];

  always_ff @(posedge clk) begin
    step_q <= step[50:0];
    round_up_q <= round_up;
    stored_3_q <= stored_2_q;
  end

  // Stage 4: r = a + step
  logic [50:0] result_q;

  always_ff @(posedge clk) begin
    result_q <= stored_3_q + step_q + 51'(round_up_q);
  end

  // Stage 5: normalise by 16 and 8
  logic        zeros_16;
  logic        zeros_8;
  logic [50:0] shifted_16;
  logic [50:0] shifted_8;
  logic [50:0] coarse_q;
  logic [1:0]  coarse_count_q;

  assign zeros_16 = result_q[50:35] == '0;
  assign shifted_16 = zeros_16 ? result_q << 16 : result_q;
  assign zeros_8 = shifted_16[50:43] == '0;
  assign shifted_8 = zeros_8 ? shifted_16 << 8 : shifted_16;

  always_ff @(posedge clk) begin
    coarse_q <= shifted_8;
    coarse_count_q <= {zeros_16, zeros_8};
  end

  // Stage 6: normalise by 4, 2 and 1
  // The shift stops at 30, where a result below 2^20 lands unrounded in the mantissa
  // field with bit 50 clear, and only then is the exponent zero.
  logic        zeros_4;
  logic        zeros_2;
  logic        zeros_1;
  logic [50:0] shifted_4;
  logic [50:0] shifted_2;
  logic [50:0] shifted_1;
  logic [4:0]  count;
  logic [21:0] normalised_q;
  logic [4:0]  exponent_q;
  logic        carry_q;

  assign zeros_4 = coarse_q[50:47] == '0;
  assign shifted_4 = zeros_4 ? coarse_q << 4 : coarse_q;
  assign zeros_2 = shifted_4[50:49] == '0;
  assign shifted_2 = zeros_2 ? shifted_4 << 2 : shifted_4;
  assign zeros_1 = !shifted_2[50] && !(&{coarse_count_q, zeros_4, zeros_2});
  assign shifted_1 = zeros_1 ? shifted_2 << 1 : shifted_2;
  assign count = {coarse_count_q, zeros_4, zeros_2, zeros_1};

  always_ff @(posedge clk) begin
    normalised_q <= shifted_1[50:29];
    exponent_q <= shifted_1[50] ? ~count : 5'd0;
    carry_q <= &shifted_1[50:29];
  end

  // Stage 7: round and pack
  // Rounding up to 2^21 halves the mantissa and carries into the exponent. At the top
  // exponent that carry cannot be encoded and the result saturates. The carry is found
  // a stage early, which keeps it off the incrementer.
  logic [19:0] mantissa;
  logic [24:0] packed_average;

  assign mantissa = normalised_q[20:1] + 20'(normalised_q[0]);

  always_comb begin
    if (!carry_q) begin
      packed_average = {exponent_q, mantissa};
    end else if (exponent_q == 5'd31) begin
      packed_average = '1;
    end else begin
      packed_average = {exponent_q + 5'd1, 20'd0};
    end
  end

  always_ff @(posedge clk) begin
    new_average <= packed_average;
  end
endmodule

// Band sums of the 60 beams and the hand-over register.
// Each lane owns a ring of STEPS column groups of six sums. The group at the head is
// summed with the lane's six powers and re-enters at the tail, so after the STEPS
// steps of a snapshot the ring is back in place and each adder only sees its own ring.
// The add at the tail is split at bit LOW_WIDTH: the low part and the upper part are
// added side by side, and the low part's carry is kept beside the tail and added into
// the upper part on the way to the next position. No carry therefore runs through all
// 41 bits in one cycle, and a group is whole again before it reaches the head.
// In the cycle after the last step of an end-of-band snapshot the finished sums, each
// in full, are copied from the ring into the hand-over register, which the averager
// releases.
module beam_accumulator #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   power_valid,
  input  logic [LANES*180-1:0]   power,
  input  logic [19:0]            power_side,
  input  logic                   handover_reserve,
  output logic                   handover_free,
  output logic                   handover_valid,
  output logic [5:0]             handover_ue,
  output logic [3:0]             handover_weight,
  output logic [2:0]             handover_depth_m1,
  output logic [2459:0]          handover_sum,
  input  logic                   handover_release,
  output logic                   band_discard,
  output logic                   idle
);
  localparam int STEPS = 10 / LANES;
  localparam int SUM_WIDTH = 41;
  // Bits added in full at the ring tail; the 30-bit power's upper 9 bits go into the
  // upper part's own add.
  localparam int LOW_WIDTH = 21;
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;
  // Where the low part's carry-select add splits
  localparam int LOW_SPLIT = 11;
  localparam int BAND_LIMIT = 3276;

  typedef enum logic [1:0] {
    HANDOVER_FREE     = 2'd0,
    HANDOVER_RESERVED = 2'd1,
    HANDOVER_FULL     = 2'd2
  } handover_state_t;

  // Sideband fields
  logic       side_first;
  logic       side_last;
  logic [5:0] side_ue;
  logic       side_eob;
  logic [3:0] side_weight;
  logic [2:0] side_depth_m1;

  assign side_first = power_side[19];
  assign side_last = power_side[18];
  assign side_ue = power_side[5:0];
  assign side_eob = power_side[6];
  assign side_weight = power_side[10:7];
  assign side_depth_m1 = power_side[13:11];

  // Open band
  logic        band_open_q;
  logic [5:0]  band_ue_q;
  logic [11:0] band_count_q;
  logic        band_full_q;
  logic        load_q;
  logic        in_snapshot_q;
  logic        band_discard_q;

  logic same_band;
  logic discard_now;
  logic load_now;
  logic load;
  logic close_band;

  assign same_band = band_open_q && side_ue == band_ue_q && !band_full_q;
  assign discard_now = band_open_q && !same_band;
  assign load_now = !same_band;
  assign load = side_first ? load_now : load_q;
  assign close_band = power_valid && side_last && side_eob;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_open_q <= 1'b0;
      band_ue_q <= '0;
      band_count_q <= '0;
      band_full_q <= 1'b0;
      load_q <= 1'b0;
      in_snapshot_q <= 1'b0;
      band_discard_q <= 1'b0;
    end else begin
      band_discard_q <= power_valid && side_first && discard_now;
      if (power_valid && side_first) begin
        load_q <= load_now;
        band_open_q <= 1'b1;
        band_ue_q <= side_ue;
        band_count_q <= load_now ? 12'd1 : band_count_q + 12'd1;
        band_full_q <= !load_now && band_count_q == 12'(BAND_LIMIT - 1);
      end
      if (close_band) begin
        band_open_q <= 1'b0;
      end
      if (power_valid) begin
        in_snapshot_q <= !side_last;
      end
    end
  end

  // The tail's carry is taken up on the way to the next position, so a ring needs two.
  if (STEPS < 2) begin : g_steps_check
    $error("beam_accumulator needs at least two ring positions (LANES of 5 or less)");
  end

  // Sum rings
  logic [SUM_WIDTH-1:0] ring_head [LANES][6];
  logic [SUM_WIDTH-1:0] tail_next [LANES][6];
  logic [5:0]           tail_carry_next [LANES];
  logic [SUM_WIDTH-1:0] handover_next [60];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // The load choice follows the adds, so the UE compare runs beside them.
    // Each part is a carry-select add, so no carry chain at the tail is longer than 11
    // bits: the lanes' power registers reach the tail with the margin that the clock
    // tree's skew between the lanes and the ring needs, on either side.
    for (genvar row = 0; row < 6; row++) begin : g_adder
      logic [29:0]           row_power;
      logic [LOW_WIDTH:0]    low_added;
      logic [HIGH_WIDTH-1:0] high_added;
      assign row_power = power[180*lane+30*row +: 30];
      carry_select_adder #(.WIDTH(LOW_WIDTH + 1), .LOW(LOW_SPLIT)) low_adder (
        .a        ({1'b0, ring_head[lane][row][LOW_WIDTH-1:0]}),
        .b        ({1'b0, row_power[LOW_WIDTH-1:0]}),
        .carry_in (1'b0),
        .sum      (low_added)
      );
      carry_select_adder #(.WIDTH(HIGH_WIDTH), .LOW(30 - LOW_WIDTH)) high_adder (
        .a        (ring_head[lane][row][SUM_WIDTH-1:LOW_WIDTH]),
        .b        (HIGH_WIDTH'(row_power[29:LOW_WIDTH])),
        .carry_in (1'b0),
        .sum      (high_added)
      );
      assign tail_next[lane][row] = load ? SUM_WIDTH'(row_power) : {high_added, low_added[LOW_WIDTH-1:0]};
      assign tail_carry_next[lane][row] = !load && low_added[LOW_WIDTH];
    end

    for (genvar position = 0; position < STEPS; position++) begin : g_position
      logic [SUM_WIDTH-1:0] sum_q [6];
      logic [SUM_WIDTH-1:0] sum_d [6];
      // the group's sums in full
      logic [SUM_WIDTH-1:0] whole [6];
      logic                 position_clk;

      clock_gate ring_gate (
        .clk_in      (clk),
        .enable      (power_valid),
        .test_enable (test_enable),
        .clk_out     (position_clk)
      );

      always_ff @(posedge position_clk) begin
        sum_q <= sum_d;
      end

      if (position == STEPS - 1) begin : g_tail
        // sum_q holds the upper part without the low part's carry
        logic [5:0] carry_q;

        assign sum_d = tail_next[lane];

        always_ff @(posedge position_clk) begin
          carry_q <= tail_carry_next[lane];
        end

        for (genvar row = 0; row < 6; row++) begin : g_whole
          assign whole[row] = {sum_q[row][SUM_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(carry_q[row]),
                               sum_q[row][LOW_WIDTH-1:0]};
        end
      end else begin : g_body
        assign sum_d = g_position[position+1].whole;
        assign whole = sum_q;
      end

      // Before step t, position p holds column group (p + t) mod STEPS, so after the
      // last step it holds group p and the capture is fixed wiring.
      for (genvar row = 0; row < 6; row++) begin : g_capture
        assign handover_next[10*row+lane+LANES*position] = whole[row];
      end
    end

    assign ring_head[lane] = g_position[0].sum_q;
  end

  // Hand-over register
  // The tag is taken with the last step, the sums from the ring in the next cycle.
  logic       capture_q;
  logic       tag_clk;
  logic [5:0] handover_ue_q;
  logic [3:0] handover_weight_q;
  logic [2:0] handover_depth_m1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= close_band;
    end
  end

  clock_gate tag_gate (
    .clk_in      (clk),
    .enable      (close_band),
    .test_enable (test_enable),
    .clk_out     (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    handover_ue_q <= side_ue;
    handover_weight_q <= side_weight;
    handover_depth_m1_q <= side_depth_m1;
  end

  for (genvar row = 0; row < 6; row++) begin : g_handover
    logic [SUM_WIDTH-1:0] sums_q [10];
    logic                 row_clk;

    clock_gate handover_gate (
      .clk_in      (clk),
      .enable      (capture_q),
      .test_enable (test_enable),
      .clk_out     (row_clk)
    );

    always_ff @(posedge row_clk) begin
      sums_q <= handover_next[10*row +: 10];
    end

    for (genvar column = 0; column < 10; column++) begin : g_sum_out
      assign handover_sum[SUM_WIDTH*(10*row+column) +: SUM_WIDTH] = sums_q[column];
    end
  end

  // Hand-over state
  handover_state_t handover_state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handover_state_q <= HANDOVER_FREE;
    end else if (capture_q) begin
      handover_state_q <= HANDOVER_FULL;
    end else if (handover_state_q == HANDOVER_FREE && handover_reserve) begin
      handover_state_q <= HANDOVER_RESERVED;
    end else if (handover_state_q == HANDOVER_FULL && handover_release) begin
      handover_state_q <= HANDOVER_FREE;
    end
  end

  // Outputs
  assign handover_free = handover_state_q == HANDOVER_FREE;
  assign handover_valid = handover_state_q == HANDOVER_FULL;
  assign handover_ue = handover_ue_q;
  assign handover_weight = handover_weight_q;
  assign handover_depth_m1 = handover_depth_m1_q;
  assign band_discard = band_discard_q;
  assign idle = handover_free && !in_snapshot_q && !power_valid && !capture_q;
endmodule

// Crossbar from the snapshot read registers to the lane input registers.
// A snapshot in the read registers is stepped through in STEPS cycles, and at step t
// lane l loads column bin l + LANES*t of the six rows in the 6-point input order. An
// end-of-band snapshot waits before its first step until the hand-over register is free.
module snapshot_crossbar #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 read_valid,
  input  logic [1439:0]        read_data,
  input  logic [13:0]          read_tag,
  output logic                 read_taken,
  input  logic                 handover_free,
  output logic                 handover_reserve,
  output logic                 lane_valid,
  output logic [LANES*144-1:0] lane_data,
  output logic [19:0]          lane_side,
  output logic                 idle
);
  localparam int STEPS = 10 / LANES;
  localparam int ROW_ORDER [6] = '{0, 2, 4, 3, 5, 1};

  // Step control
  logic       waiting_q;
  logic       running_q;
  logic [3:0] step_q;
  logic       held;
  logic       end_of_band;
  logic       start;
  logic       advance;
  logic [3:0] step;
  logic       last_step;

  assign held = read_valid || waiting_q;
  assign end_of_band = read_tag[6];
  assign start = held && (!end_of_band || handover_free);
  assign advance = start || running_q;
  assign step = running_q ? step_q : 4'd0;
  assign last_step = step == 4'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      running_q <= 1'b0;
      step_q <= '0;
    end else begin
      waiting_q <= held && !start;
      if (advance) begin
        running_q <= !last_step;
        step_q <= last_step ? 4'd0 : step + 4'd1;
      end
    end
  end

  // Bin select
  // The one-hot select always points at the next step, so the path from the read
  // registers to the lane registers is the AND-OR selection and nothing else.
  logic [STEPS-1:0] select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= STEPS'(1);
    end else if (advance) begin
      select_q <= {select_q[STEPS-2:0], select_q[STEPS-1]};
    end
  end

  logic [LANES*144-1:0] lane_d;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar position = 0; position < 6; position++) begin : g_position
      logic [23:0] bin [STEPS];
      logic [23:0] picked;

      for (genvar index = 0; index < STEPS; index++) begin : g_bin
        assign bin[index] = read_data[240*ROW_ORDER[position] + 24*(lane + LANES*index) +: 24] & {24{select_q[index]}};
      end

      always_comb begin
        picked = '0;
        for (int index = 0; index < STEPS; index++) begin
          picked = picked | bin[index];
        end
      end

      assign lane_d[144*lane + 24*position +: 24] = picked;
    end
  end

  // Lane input registers
  logic                 lane_clk;
  logic [LANES*144-1:0] lane_data_q;
  logic [19:0]          lane_side_q;
  logic                 lane_valid_q;
  logic                 handover_reserve_q;

  clock_gate lane_gate (
    .clk_in      (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .clk_out     (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data_q <= lane_d;
    lane_side_q <= {step == 4'd0, last_step, step, read_tag};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      handover_reserve_q <= 1'b0;
    end else begin
      lane_valid_q <= advance;
      handover_reserve_q <= start && end_of_band;
    end
  end

  // Outputs
  assign read_taken = start;
  assign handover_reserve = handover_reserve_q;
  assign lane_valid = lane_valid_q;
  assign lane_data = lane_data_q;
  assign lane_side = lane_side_q;
  assign idle = !held && !running_q && !lane_valid_q;
endmodule

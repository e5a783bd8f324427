// Unit testbench of beam_accumulator
// Inputs are driven at the falling edge and outputs checked just after it against a
// cycle model of the hand-over states, discard pulses and idle.
module beam_accumulator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 2;
  localparam int STEPS = 10 / LANES;
  localparam int LANE_DELAY = 2;
  localparam int MAX_SNAPSHOTS = 16384;
  localparam int MAX_HANDOVERS = 1024;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DUT
  logic                 power_valid;
  logic [LANES*180-1:0] power;
  logic [19:0]          power_side;
  logic                 handover_reserve;
  logic                 handover_free;
  logic                 handover_valid;
  logic [5:0]           handover_ue;
  logic [3:0]           handover_weight;
  logic [2:0]           handover_depth_m1;
  logic [2459:0]        handover_sum;
  logic                 handover_release;
  logic                 band_discard;
  logic                 idle;

  beam_accumulator #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .power_valid       (power_valid),
    .power             (power),
    .power_side        (power_side),
    .handover_reserve  (handover_reserve),
    .handover_free     (handover_free),
    .handover_valid    (handover_valid),
    .handover_ue       (handover_ue),
    .handover_weight   (handover_weight),
    .handover_depth_m1 (handover_depth_m1),
    .handover_sum      (handover_sum),
    .handover_release  (handover_release),
    .band_discard      (band_discard),
    .idle              (idle)
  );

  // Vectors
  logic [1815:0] snapshot_mem [MAX_SNAPSHOTS];
  logic [2475:0] handover_mem [MAX_HANDOVERS];
  logic [31:0]   count_mem [1];
  int            snapshot_count;
  int            handover_count;
  int            discard_total;
  string         vectors;
  int            gap_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    count_mem[0] = '0;
    $readmemh({vectors, "/acc_snapshots_count.hex"}, count_mem);
    snapshot_count = int'(count_mem[0]);
    count_mem[0] = '0;
    $readmemh({vectors, "/acc_handovers_count.hex"}, count_mem);
    handover_count = int'(count_mem[0]);
    count_mem[0] = '0;
    $readmemh({vectors, "/acc_discards.hex"}, count_mem);
    discard_total = int'(count_mem[0]);
    if (snapshot_count == 0 || handover_count == 0) $fatal(1, "empty vectors");
    if (snapshot_count > MAX_SNAPSHOTS || handover_count > MAX_HANDOVERS) $fatal(1, "vectors too long");
    $readmemh({vectors, "/acc_snapshots.hex"}, snapshot_mem, 0, snapshot_count - 1);
    $readmemh({vectors, "/acc_handovers.hex"}, handover_mem, 0, handover_count - 1);
  end

  // Crossbar side, delayed by the lanes
  logic                 issue_valid;
  logic [LANES*180-1:0] issue_power;
  logic [19:0]          issue_side;
  logic                 issue_discard;
  logic                 pipe_valid [LANE_DELAY];
  logic [LANES*180-1:0] pipe_power [LANE_DELAY];
  logic [19:0]          pipe_side [LANE_DELAY];
  logic                 pipe_discard [LANE_DELAY];
  logic                 power_discard;

  assign power_valid = pipe_valid[LANE_DELAY-1];
  assign power = pipe_power[LANE_DELAY-1];
  assign power_side = pipe_side[LANE_DELAY-1];
  assign power_discard = pipe_discard[LANE_DELAY-1];

  // Cycle model
  typedef enum int {FREE, RESERVED, FULL} handover_state_t;

  handover_state_t state;
  int              errors;
  int              cycle;
  int              snapshot;
  int              step;
  int              gap;
  int              handover_index;
  int              release_wait;
  int              discards_seen;
  logic            expect_discard;
  logic            in_snapshot;
  logic            capture_pending;
  logic            done;
  logic [1815:0]   word;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [LANES*180-1:0] lane_power(input logic [1815:0] snap, input int at_step);
    logic [LANES*180-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 6; row++) begin
        result[180*lane+30*row +: 30] = snap[30*(10*row+lane+LANES*at_step) +: 30];
      end
    end
    return result;
  endfunction

  task automatic drive();
    for (int stage = LANE_DELAY - 1; stage > 0; stage--) begin
      pipe_valid[stage] = pipe_valid[stage-1];
      pipe_power[stage] = pipe_power[stage-1];
      pipe_side[stage] = pipe_side[stage-1];
      pipe_discard[stage] = pipe_discard[stage-1];
    end
    pipe_valid[0] = issue_valid;
    pipe_power[0] = issue_power;
    pipe_side[0] = issue_side;
    pipe_discard[0] = issue_discard;

    issue_valid = 1'b0;
    handover_reserve = 1'b0;
    if (snapshot < snapshot_count) begin
      word = snapshot_mem[snapshot];
      if (gap > 0) begin
        gap--;
      end else if (step == 0 && word[1806] && !handover_free) begin
        // end of band waits for the hand-over register
      end else begin
        if (step == 0 && word[1806]) handover_reserve = 1'b1;
        issue_valid = 1'b1;
        issue_power = lane_power(word, step);
        issue_side = {step == 0, step == STEPS - 1, 4'(step), word[1813:1800]};
        issue_discard = word[1814];
        step++;
        if (step == STEPS) begin
          step = 0;
          snapshot++;
        end
        // bubbles between snapshots and, more rarely, between steps
        if ($urandom_range(99) < (step == 0 ? gap_percent : gap_percent / 4)) gap = $urandom_range(4, 1);
      end
    end

    handover_release = 1'b0;
    if (state == FULL) begin
      if (release_wait == 0) begin
        handover_release = 1'b1;
      end else begin
        release_wait--;
      end
    end
  endtask

  task automatic check();
    logic [2475:0] expected;
    if (band_discard !== expect_discard) fail($sformatf("band_discard %b, expected %b", band_discard, expect_discard));
    if (handover_free !== (state == FREE)) fail($sformatf("handover_free %b in state %s", handover_free, state.name()));
    if (handover_valid !== (state == FULL)) fail($sformatf("handover_valid %b in state %s", handover_valid, state.name()));
    if (idle !== (state == FREE && !in_snapshot && !power_valid && !capture_pending)) fail($sformatf("idle %b", idle));
    if (state == FULL) begin
      expected = handover_mem[handover_index];
      if (handover_sum !== expected[2459:0]) begin
        for (int beam = 0; beam < 60; beam++) begin
          if (handover_sum[41*beam +: 41] !== expected[41*beam +: 41]) begin
            fail($sformatf("band %0d beam %0d sum %0d, expected %0d", handover_index, beam,
                           handover_sum[41*beam +: 41], expected[41*beam +: 41]));
          end
        end
      end
      if ({handover_ue, handover_weight, handover_depth_m1} !== expected[2472:2460]) begin
        fail($sformatf("band %0d tag ue %0d weight %0d depth %0d", handover_index, handover_ue,
                       handover_weight, handover_depth_m1));
      end
    end
  endtask

  task automatic advance();
    logic close;
    close = power_valid && power_side[18] && power_side[6];
    expect_discard = power_valid && power_side[19] && power_discard;
    if (expect_discard) discards_seen++;
    if (power_valid) in_snapshot = !power_side[18];
    // The hand-over register is full from the second cycle after the last step.
    if (close) begin
      if (state != RESERVED) fail("end of band without reservation");
      if (handover_index >= handover_count) fail("more hand-overs than expected");
    end
    if (capture_pending) begin
      state = FULL;
      release_wait = $urandom_range(12);
    end else if (state == FREE && handover_reserve) begin
      state = RESERVED;
    end else if (state == FULL && handover_release) begin
      state = FREE;
      handover_index++;
    end
    capture_pending = close;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    snapshot = 0;
    step = 0;
    gap = 0;
    handover_index = 0;
    release_wait = 0;
    discards_seen = 0;
    expect_discard = 1'b0;
    in_snapshot = 1'b0;
    capture_pending = 1'b0;
    state = FREE;
    done = 1'b0;
    issue_valid = 1'b0;
    issue_power = '0;
    issue_side = '0;
    issue_discard = 1'b0;
    for (int stage = 0; stage < LANE_DELAY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_power[stage] = '0;
      pipe_side[stage] = '0;
      pipe_discard[stage] = 1'b0;
    end
    handover_reserve = 1'b0;
    handover_release = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (!done) begin
      @(negedge clk);
      cycle++;
      drive();
      #0.1;
      check();
      advance();
      if (snapshot == snapshot_count && handover_index == handover_count && state == FREE) begin
        done = 1'b1;
      end
      if (cycle > 40 * snapshot_count + 1000) begin
        fail("timeout");
        done = 1'b1;
      end
    end

    repeat (LANE_DELAY + 2) @(negedge clk);
    if (!idle) fail("not idle at the end");
    if (discards_seen != discard_total) fail($sformatf("%0d discards, expected %0d", discards_seen, discard_total));
    $display("beam_accumulator LANES=%0d: %0d snapshots, %0d hand-overs, %0d discards, %0d cycles",
             LANES, snapshot, handover_index, discards_seen, cycle);
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end
endmodule

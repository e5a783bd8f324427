// Testbench of the back half, from the beam powers to the report beats
// The powers and the expected beats come from the block model run on real samples.
// The bench plays the crossbar and the host, and times each band from the averager's
// start and from its hand-over to its top-k result.
module back_chain_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 2;
  localparam int STEPS = 10 / LANES;
  localparam int LANE_DELAY = 6;
  localparam int MAX_SNAPSHOTS = 4096;
  localparam int MAX_BEATS = 4096;
  localparam int BAND_BUDGET = 40;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Units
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
  logic                 accumulator_idle;
  logic                 topk_ready;
  logic                 cand_valid;
  logic [124:0]         cand_value;
  logic [29:0]          cand_beam;
  logic                 cand_first;
  logic                 cand_last;
  logic [5:0]           cand_ue;
  logic [2:0]           cand_depth_m1;
  logic [2:0]           bist_error;
  logic                 averager_idle;
  logic                 result_valid;
  logic [5:0]           result_ue;
  logic [2:0]           result_depth_m1;
  logic [47:0]          result_beam;
  logic [199:0]         result_value;
  logic                 result_take;
  logic                 topk_idle;
  logic [63:0]          m_axis_tdata;
  logic                 m_axis_tlast;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready;
  logic                 report_sent;
  logic                 report_idle;

  beam_accumulator #(.LANES(LANES)) accumulator (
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
    .idle              (accumulator_idle)
  );

  power_average averager (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .handover_valid    (handover_valid),
    .handover_ue       (handover_ue),
    .handover_weight   (handover_weight),
    .handover_depth_m1 (handover_depth_m1),
    .handover_sum      (handover_sum),
    .handover_release  (handover_release),
    .topk_ready        (topk_ready),
    .cand_valid        (cand_valid),
    .cand_value        (cand_value),
    .cand_beam         (cand_beam),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .cand_ue           (cand_ue),
    .cand_depth_m1     (cand_depth_m1),
    .bist_active       (1'b0),
    .bist_ce           (1'b0),
    .bist_we           (1'b0),
    .bist_addr         (8'd0),
    .bist_wdata        (1'b0),
    .bist_check        (1'b0),
    .bist_expect       (1'b0),
    .bist_clear        (1'b0),
    .bist_error        (bist_error),
    .idle              (averager_idle)
  );

  topk_select topk (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .cand_valid      (cand_valid),
    .cand_value      (cand_value),
    .cand_beam       (cand_beam),
    .cand_first      (cand_first),
    .cand_last       (cand_last),
    .cand_ue         (cand_ue),
    .cand_depth_m1   (cand_depth_m1),
    .topk_ready      (topk_ready),
    .result_valid    (result_valid),
    .result_ue       (result_ue),
    .result_depth_m1 (result_depth_m1),
    .result_beam     (result_beam),
    .result_value    (result_value),
    .result_take     (result_take),
    .idle            (topk_idle)
  );

  report_stream report (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .result_valid    (result_valid),
    .result_ue       (result_ue),
    .result_depth_m1 (result_depth_m1),
    .result_beam     (result_beam),
    .result_value    (result_value),
    .result_take     (result_take),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .port_enable     (rst_n),
    .report_sent     (report_sent),
    .idle            (report_idle)
  );

  // Vectors
  logic [1815:0] snapshot_mem [MAX_SNAPSHOTS];
  logic [67:0]   beat_mem [MAX_BEATS];
  logic [31:0]   count_mem [1];
  int            snapshot_count;
  int            beat_count;
  string         vectors;
  int            ready_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    count_mem[0] = '0;
    $readmemh({vectors, "/chain_snapshots_count.hex"}, count_mem);
    snapshot_count = int'(count_mem[0]);
    count_mem[0] = '0;
    $readmemh({vectors, "/chain_beats_count.hex"}, count_mem);
    beat_count = int'(count_mem[0]);
    if (snapshot_count == 0 || beat_count == 0) $fatal(1, "empty vectors");
    if (snapshot_count > MAX_SNAPSHOTS || beat_count > MAX_BEATS) $fatal(1, "vectors too long");
    $readmemh({vectors, "/chain_snapshots.hex"}, snapshot_mem, 0, snapshot_count - 1);
    $readmemh({vectors, "/chain_beats.hex"}, beat_mem, 0, beat_count - 1);
  end

  // Crossbar side, delayed by the lanes
  logic                 issue_valid;
  logic [LANES*180-1:0] issue_power;
  logic [19:0]          issue_side;
  logic                 pipe_valid [LANE_DELAY];
  logic [LANES*180-1:0] pipe_power [LANE_DELAY];
  logic [19:0]          pipe_side [LANE_DELAY];

  assign power_valid = pipe_valid[LANE_DELAY-1];
  assign power = pipe_power[LANE_DELAY-1];
  assign power_side = pipe_side[LANE_DELAY-1];

  int            errors;
  int            cycle;
  int            snapshot;
  int            step;
  int            beats_seen;
  int            bands_started;
  int            bands_finished;
  int            start_cycle [$];
  int            handover_cycle [$];
  int            longest_band;
  int            longest_handover;
  logic          result_seen;
  logic          handover_seen;
  logic          done;
  logic [1815:0] word;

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
    end
    pipe_valid[0] = issue_valid;
    pipe_power[0] = issue_power;
    pipe_side[0] = issue_side;

    issue_valid = 1'b0;
    handover_reserve = 1'b0;
    if (snapshot < snapshot_count) begin
      word = snapshot_mem[snapshot];
      if (!(step == 0 && word[1806] && !handover_free)) begin
        if (step == 0 && word[1806]) handover_reserve = 1'b1;
        issue_valid = 1'b1;
        issue_power = lane_power(word, step);
        issue_side = {step == 0, step == STEPS - 1, 4'(step), word[1813:1800]};
        step++;
        if (step == STEPS) begin
          step = 0;
          snapshot++;
        end
      end
    end
    m_axis_tready = $urandom_range(99) < ready_percent;
  endtask

  task automatic check();
    logic [67:0] expected;
    if (m_axis_tvalid && m_axis_tready) begin
      expected = beat_mem[beats_seen];
      if (beats_seen >= beat_count) begin
        fail("more beats than expected");
      end else if (m_axis_tdata !== expected[63:0] || m_axis_tlast !== expected[64]) begin
        fail($sformatf("beat %0d data %h last %b, expected %h %b", beats_seen, m_axis_tdata, m_axis_tlast,
                       expected[63:0], expected[64]));
      end
      beats_seen++;
    end
    if (band_discard) fail("band discarded");
    if (bist_error !== 3'd0) fail("bist_error in mission mode");
  endtask

  task automatic advance();
    int begun;
    if (handover_valid && !handover_seen) handover_cycle.push_back(cycle);
    handover_seen = handover_valid;
    if (handover_valid && topk_ready && averager_idle) begin
      start_cycle.push_back(cycle);
      bands_started++;
    end
    if (result_valid && !result_seen) begin
      begun = start_cycle.pop_front();
      if (cycle - begun > longest_band) longest_band = cycle - begun;
      begun = handover_cycle.pop_front();
      if (cycle - begun > longest_handover) longest_handover = cycle - begun;
      bands_finished++;
    end
    result_seen = result_valid;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    snapshot = 0;
    step = 0;
    beats_seen = 0;
    bands_started = 0;
    bands_finished = 0;
    longest_band = 0;
    longest_handover = 0;
    result_seen = 1'b0;
    handover_seen = 1'b0;
    done = 1'b0;
    issue_valid = 1'b0;
    issue_power = '0;
    issue_side = '0;
    for (int stage = 0; stage < LANE_DELAY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_power[stage] = '0;
      pipe_side[stage] = '0;
    end
    handover_reserve = 1'b0;
    m_axis_tready = 1'b0;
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
      if (beats_seen == beat_count && snapshot == snapshot_count) done = 1'b1;
      if (cycle > 20 * snapshot_count + 4000) begin
        fail("timeout");
        done = 1'b1;
      end
    end

    repeat (4) @(negedge clk);
    if (!(accumulator_idle && averager_idle && topk_idle && report_idle)) fail("not idle at the end");
    // report back-pressure holds the top-k result and may hold the next merge
    if (ready_percent == 100 && longest_band > BAND_BUDGET) fail($sformatf("averaging and top-k took %0d cycles", longest_band));
    $display("back chain LANES=%0d: %0d snapshots, %0d bands, %0d beats, %0d cycles, TREADY %0d%%", LANES,
             snapshot, bands_finished, beats_seen, cycle, ready_percent);
    $display("averager start to result: at most %0d cycles; hand-over to result: at most %0d cycles",
             longest_band, longest_handover);
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end
endmodule

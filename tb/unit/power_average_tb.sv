// Unit testbench of power_average with its three average SRAMs
// The bench plays the accumulator and the top-k selector. The hand-over data is
// scrambled in the cycle after its release, so a late read of a sum shows as a wrong average.
module power_average_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BANDS = 1024;
  localparam int FIRST_CANDIDATE = 11;
  localparam int WORDS = 12;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DUT
  logic          handover_valid;
  logic [5:0]    handover_ue;
  logic [3:0]    handover_weight;
  logic [2:0]    handover_depth_m1;
  logic [2459:0] handover_sum;
  logic          handover_release;
  logic          topk_ready;
  logic          cand_valid;
  logic [124:0]  cand_value;
  logic [29:0]   cand_beam;
  logic          cand_first;
  logic          cand_last;
  logic [5:0]    cand_ue;
  logic [2:0]    cand_depth_m1;
  logic          bist_clear;
  logic [2:0]    bist_error;
  logic          idle;

  power_average dut (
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
    .bist_clear        (bist_clear),
    .bist_error        (bist_error),
    .idle              (idle)
  );

  // Vectors
  logic [2475:0] band_mem [MAX_BANDS];
  logic [1499:0] result_mem [MAX_BANDS];
  logic [31:0]   count_mem [1];
  int            band_count;
  string         vectors;
  int            gap_percent;
  int            ready_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    count_mem[0] = '0;
    $readmemh({vectors, "/avg_bands_count.hex"}, count_mem);
    band_count = int'(count_mem[0]);
    if (band_count == 0 || band_count > MAX_BANDS) $fatal(1, "bad band count %0d", band_count);
    $readmemh({vectors, "/avg_bands.hex"}, band_mem, 0, band_count - 1);
    $readmemh({vectors, "/avg_results.hex"}, result_mem, 0, band_count - 1);
  end

  // Cycle model
  int   errors;
  int   cycle;
  int   presented;
  int   started;
  int   checked;
  int   gap;
  int   start_cycle [MAX_BANDS];
  int   releases [MAX_BANDS];
  int   busy_until;
  int   last_start;
  int   shortest_interval;
  logic clear_done;
  logic release_seen;
  logic done;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic shadow_idle();
    return cycle > busy_until;
  endfunction

  task automatic scramble();
    for (int chunk = 0; chunk < 2460 / 30; chunk++) begin
      handover_sum[30*chunk +: 30] = 30'($urandom);
    end
    handover_ue = 6'($urandom);
    handover_weight = 4'($urandom);
    handover_depth_m1 = 3'($urandom);
  endtask

  task automatic drive();
    logic [2475:0] band;
    bist_clear = 1'b0;
    topk_ready = $urandom_range(99) < ready_percent;
    if (release_seen) begin
      release_seen = 1'b0;
      handover_valid = 1'b0;
      scramble();
      presented++;
      if ($urandom_range(99) < gap_percent) gap = $urandom_range(30, 1);
    end
    if (!handover_valid && presented < band_count) begin
      band = band_mem[presented];
      if (gap > 0) begin
        gap--;
      end else if (band[2473] && !clear_done) begin
        // the valid mask is cleared only while the averager is idle, as BIST does
        if (shadow_idle() && started == presented) begin
          bist_clear = 1'b1;
          clear_done = 1'b1;
        end
      end else begin
        handover_valid = 1'b1;
        handover_sum = band[2459:0];
        handover_depth_m1 = band[2462:2460];
        handover_weight = band[2466:2463];
        handover_ue = band[2472:2467];
      end
    end
  endtask

  task automatic check();
    int band;
    int word;
    logic [1499:0] expected;
    logic [2475:0] tag;
    logic expect_valid;
    expect_valid = 1'b0;
    band = checked;
    word = 0;
    if (band < started) begin
      word = cycle - start_cycle[band] - FIRST_CANDIDATE;
      expect_valid = word >= 0 && word < WORDS;
    end
    if (cand_valid !== expect_valid) begin
      fail($sformatf("cand_valid %b, expected %b (band %0d word %0d)", cand_valid, expect_valid, band, word));
    end
    if (expect_valid) begin
      expected = result_mem[band];
      tag = band_mem[band];
      for (int position = 0; position < 5; position++) begin
        if (cand_value[25*position +: 25] !== expected[25*(5*word+position) +: 25]) begin
          fail($sformatf("band %0d beam %0d average %h, expected %h", band, 5 * word + position,
                         cand_value[25*position +: 25], expected[25*(5*word+position) +: 25]));
        end
        if (cand_beam[6*position +: 6] !== 6'(5 * word + position)) begin
          fail($sformatf("band %0d word %0d beam %0d", band, word, cand_beam[6*position +: 6]));
        end
      end
      if (cand_first !== (word == 0) || cand_last !== (word == WORDS - 1)) begin
        fail($sformatf("band %0d word %0d first %b last %b", band, word, cand_first, cand_last));
      end
      if (cand_ue !== tag[2472:2467] || cand_depth_m1 !== tag[2462:2460]) begin
        fail($sformatf("band %0d ue %0d depth %0d", band, cand_ue, cand_depth_m1));
      end
      if (word == WORDS - 1) checked++;
    end
    if (idle !== shadow_idle()) fail($sformatf("idle %b", idle));
    if (bist_error !== 3'd0) fail("bist_error in mission mode");
  endtask

  task automatic advance();
    if (handover_valid && topk_ready && shadow_idle()) begin
      start_cycle[started] = cycle;
      releases[started] = 0;
      busy_until = cycle + FIRST_CANDIDATE + WORDS - 1;
      if (started > 0 && cycle - last_start < shortest_interval) shortest_interval = cycle - last_start;
      last_start = cycle;
      started++;
      clear_done = 1'b0;
    end
    if (handover_release) begin
      if (started == 0 || !handover_valid) begin
        fail("release without a hand-over");
      end else begin
        releases[started-1]++;
        if (releases[started-1] > 1) fail("second release");
        release_seen = 1'b1;
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    presented = 0;
    started = 0;
    checked = 0;
    gap = 0;
    busy_until = -1;
    last_start = 0;
    shortest_interval = 1 << 30;
    clear_done = 1'b0;
    release_seen = 1'b0;
    done = 1'b0;
    handover_valid = 1'b0;
    scramble();
    topk_ready = 1'b0;
    bist_clear = 1'b0;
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
      if (checked == band_count) done = 1'b1;
      if (cycle > 200 * band_count + 1000) begin
        fail("timeout");
        done = 1'b1;
      end
    end

    for (int band = 0; band < started; band++) begin
      if (releases[band] != 1) fail($sformatf("band %0d released %0d times", band, releases[band]));
    end
    repeat (2) @(negedge clk);
    if (!idle) fail("not idle at the end");
    $display("power_average: %0d bands, %0d cycles, shortest band interval %0d cycles", checked, cycle, shortest_interval);
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end
endmodule

// Unit testbench of topk_select
// Each band's sixty averages are sent as twelve words of five as soon as topk_ready
// allows, and the held result is taken after a random wait.
module topk_select_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BANDS = 1024;
  localparam int WORDS = 12;
  localparam int MERGE_CYCLES = 8;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DUT
  logic         cand_valid;
  logic [124:0] cand_value;
  logic [29:0]  cand_beam;
  logic         cand_first;
  logic         cand_last;
  logic [5:0]   cand_ue;
  logic [2:0]   cand_depth_m1;
  logic         topk_ready;
  logic         result_valid;
  logic [5:0]   result_ue;
  logic [2:0]   result_depth_m1;
  logic [47:0]  result_beam;
  logic [199:0] result_value;
  logic         result_take;
  logic         idle;

  topk_select dut (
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
    .idle            (idle)
  );

  // Vectors
  logic [1511:0] band_mem [MAX_BANDS];
  logic [259:0]  result_mem [MAX_BANDS];
  logic [31:0]   count_mem [1];
  int            band_count;
  string         vectors;
  int            take_wait_max;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("take=%d", take_wait_max)) take_wait_max = 0;
    count_mem[0] = '0;
    $readmemh({vectors, "/tk_bands_count.hex"}, count_mem);
    band_count = int'(count_mem[0]);
    if (band_count == 0 || band_count > MAX_BANDS) $fatal(1, "bad band count %0d", band_count);
    $readmemh({vectors, "/tk_bands.hex"}, band_mem, 0, band_count - 1);
    $readmemh({vectors, "/tk_results.hex"}, result_mem, 0, band_count - 1);
  end

  // Cycle model
  int   errors;
  int   cycle;
  int   sending;
  int   sent;
  int   word;
  int   send_wait;
  int   taken;
  int   take_wait;
  int   merge_at;
  int   complete_cycle;
  logic lists_busy;
  logic band_complete;
  logic result_shadow;
  logic done;
  logic [259:0] held;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic drive();
    logic [1511:0] band;
    cand_valid = 1'b0;
    cand_first = 1'b0;
    cand_last = 1'b0;
    cand_ue = 6'($urandom);
    cand_depth_m1 = 3'($urandom);
    for (int position = 0; position < 5; position++) begin
      cand_value[25*position +: 25] = 25'($urandom);
      cand_beam[6*position +: 6] = 6'($urandom);
    end
    if (sending < 0 && sent < band_count && topk_ready) begin
      if (send_wait > 0) begin
        send_wait--;
      end else begin
        sending = sent;
        word = 0;
      end
    end
    if (sending >= 0) begin
      band = band_mem[sending];
      cand_valid = 1'b1;
      cand_first = word == 0;
      cand_last = word == WORDS - 1;
      cand_ue = band[1508:1503];
      cand_depth_m1 = band[1502:1500];
      for (int position = 0; position < 5; position++) begin
        cand_value[25*position +: 25] = band[25*(5*word+position) +: 25];
        cand_beam[6*position +: 6] = 6'(5 * word + position);
      end
    end

    result_take = 1'b0;
    if (result_shadow) begin
      if (take_wait == 0) begin
        result_take = 1'b1;
      end else begin
        take_wait--;
      end
    end
  endtask

  task automatic check();
    if (topk_ready !== !lists_busy) fail($sformatf("topk_ready %b with the lists %s", topk_ready, lists_busy ? "busy" : "free"));
    if (result_valid !== result_shadow) fail($sformatf("result_valid %b, expected %b", result_valid, result_shadow));
    if (idle !== (!lists_busy && !result_shadow)) fail($sformatf("idle %b", idle));
    if (result_shadow) begin
      held = result_mem[taken];
      if (result_beam !== held[47:0] || result_value !== held[247:48]) begin
        for (int rank = 0; rank < 8; rank++) begin
          if (result_beam[6*rank +: 6] !== held[6*rank +: 6] || result_value[25*rank +: 25] !== held[48+25*rank +: 25]) begin
            fail($sformatf("band %0d rank %0d beam %0d average %h, expected beam %0d average %h", taken, rank,
                           result_beam[6*rank +: 6], result_value[25*rank +: 25], held[6*rank +: 6], held[48+25*rank +: 25]));
          end
        end
      end
      if (result_depth_m1 !== held[250:248] || result_ue !== held[256:251]) begin
        fail($sformatf("band %0d ue %0d depth %0d", taken, result_ue, result_depth_m1));
      end
    end
  endtask

  task automatic advance();
    // the merge starts in the first cycle after the last word with the result register free
    if (band_complete && merge_at < 0 && cycle > complete_cycle && !result_shadow) begin
      merge_at = cycle + MERGE_CYCLES;
    end
    if (band_complete && merge_at == cycle) begin
      band_complete = 1'b0;
      lists_busy = 1'b0;
      result_shadow = 1'b1;
      take_wait = $urandom_range(take_wait_max);
    end else if (result_shadow && result_take) begin
      result_shadow = 1'b0;
      taken++;
    end
    if (cand_valid && cand_first) lists_busy = 1'b1;
    if (cand_valid && cand_last) begin
      band_complete = 1'b1;
      complete_cycle = cycle;
      merge_at = -1;
      sending = -1;
      sent++;
      send_wait = $urandom_range(3);
    end else if (sending >= 0) begin
      word++;
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    sending = -1;
    sent = 0;
    word = 0;
    send_wait = 0;
    taken = 0;
    take_wait = 0;
    merge_at = -1;
    complete_cycle = 0;
    lists_busy = 1'b0;
    band_complete = 1'b0;
    result_shadow = 1'b0;
    done = 1'b0;
    cand_valid = 1'b0;
    cand_first = 1'b0;
    cand_last = 1'b0;
    cand_ue = '0;
    cand_depth_m1 = '0;
    result_take = 1'b0;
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
      if (taken == band_count) done = 1'b1;
      if (cycle > 100 * band_count + 1000) begin
        fail("timeout");
        done = 1'b1;
      end
    end

    @(negedge clk);
    #0.1;
    if (!idle) fail("not idle at the end");
    $display("topk_select: %0d bands, %0d cycles", taken, cycle);
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end
endmodule

// Unit testbench of report_stream
// The host's TREADY is random. Between the two phases a core reset is asserted in the
// middle of a cycle while a beat is held, and the sequence number must restart at zero.
module report_stream_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_RESULTS = 1024;
  localparam int MAX_BEATS = 8192;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DUT
  logic         result_valid;
  logic [5:0]   result_ue;
  logic [2:0]   result_depth_m1;
  logic [47:0]  result_beam;
  logic [199:0] result_value;
  logic         result_take;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         report_sent;
  logic         idle;

  report_stream dut (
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
    .idle            (idle)
  );

  // Vectors
  logic [259:0] result_mem [MAX_RESULTS];
  logic [67:0]  beat_mem [MAX_BEATS];
  logic [31:0]  count_mem [2];
  int           result_count;
  int           beat_count;
  int           phase_results [2];
  string        vectors;
  int           ready_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 50;
    count_mem[0] = '0;
    $readmemh({vectors, "/rp_results_count.hex"}, count_mem, 0, 0);
    result_count = int'(count_mem[0]);
    count_mem[0] = '0;
    $readmemh({vectors, "/rp_beats_count.hex"}, count_mem, 0, 0);
    beat_count = int'(count_mem[0]);
    count_mem = '{default: '0};
    $readmemh({vectors, "/rp_phases.hex"}, count_mem, 0, 1);
    phase_results[0] = int'(count_mem[0]);
    phase_results[1] = int'(count_mem[1]);
    if (result_count == 0 || result_count > MAX_RESULTS || beat_count > MAX_BEATS) $fatal(1, "bad vector counts");
    if (phase_results[0] + phase_results[1] != result_count) $fatal(1, "bad phase counts");
    $readmemh({vectors, "/rp_results.hex"}, result_mem, 0, result_count - 1);
    $readmemh({vectors, "/rp_beats.hex"}, beat_mem, 0, beat_count - 1);
  end

  // Cycle model
  int          errors;
  int          cycle;
  int          presented;
  int          gap;
  int          beats_seen;
  int          reports_sent;
  int          takes;
  int          bubbles;
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;
  logic        expect_sent;
  logic        in_report;
  logic        hold_ready_low;
  logic        done;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic scramble();
    result_ue = 6'($urandom);
    result_depth_m1 = 3'($urandom);
    result_beam = {$urandom, $urandom};
    for (int chunk = 0; chunk < 8; chunk++) begin
      result_value[25*chunk +: 25] = 25'($urandom);
    end
  endtask

  task automatic present(input int index);
    logic [259:0] result;
    result = result_mem[index];
    result_valid = 1'b1;
    result_beam = result[47:0];
    result_value = result[247:48];
    result_depth_m1 = result[250:248];
    result_ue = result[256:251];
  endtask

  task automatic drive(input int last_result);
    m_axis_tready = hold_ready_low ? 1'b0 : $urandom_range(99) < ready_percent;
    if (!result_valid && presented < last_result) begin
      if (gap > 0) begin
        gap--;
      end else begin
        present(presented);
      end
    end
  endtask

  task automatic check();
    logic [67:0] expected;
    if (held_valid) begin
      if (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last) begin
        fail("beat changed while TREADY was low");
      end
    end
    if (report_sent !== expect_sent) fail($sformatf("report_sent %b, expected %b", report_sent, expect_sent));
    if (m_axis_tvalid && idle) fail("idle with a beat held");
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
    if (ready_percent == 100 && in_report && !m_axis_tvalid) bubbles++;
  endtask

  task automatic advance();
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    expect_sent = m_axis_tvalid && m_axis_tready && m_axis_tlast;
    if (m_axis_tvalid) in_report = !(m_axis_tready && m_axis_tlast);
    if (result_take) begin
      takes++;
      if (!result_valid) fail("result_take without a result");
      result_valid = 1'b0;
      scramble();
      presented++;
      gap = $urandom_range(3);
    end
    if (expect_sent) reports_sent++;
  endtask

  task automatic run_cycle(input int last_result);
    @(negedge clk);
    cycle++;
    drive(last_result);
    #0.1;
    check();
    advance();
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    presented = 0;
    gap = 0;
    beats_seen = 0;
    reports_sent = 0;
    takes = 0;
    bubbles = 0;
    held_valid = 1'b0;
    expect_sent = 1'b0;
    in_report = 1'b0;
    hold_ready_low = 1'b0;
    done = 1'b0;
    result_valid = 1'b0;
    scramble();
    m_axis_tready = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Phase one
    while (reports_sent < phase_results[0] && cycle < 20000) run_cycle(phase_results[0]);
    if (reports_sent != phase_results[0]) fail("phase one did not finish");

    // Reset with a beat of an eight-beat report held: TVALID must fall at once
    present(0);
    result_depth_m1 = 3'd7;
    hold_ready_low = 1'b1;
    while (!m_axis_tvalid && cycle < 21000) run_cycle(phase_results[0]);
    run_cycle(phase_results[0]);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (m_axis_tvalid !== 1'b0) fail("TVALID did not fall with rst_n");
    repeat (16) begin
      @(negedge clk);
      if (m_axis_tvalid !== 1'b0 || result_take !== 1'b0 || report_sent !== 1'b0) fail("output active during reset");
    end
    result_valid = 1'b0;
    scramble();
    held_valid = 1'b0;
    expect_sent = 1'b0;
    in_report = 1'b0;
    hold_ready_low = 1'b0;
    presented = phase_results[0];
    @(negedge clk);
    rst_n = 1'b1;
    if (!idle) fail("not idle after reset");

    // Phase two, sequence numbers from zero
    while (reports_sent < result_count && cycle < 40000) run_cycle(result_count);
    repeat (3) run_cycle(result_count);

    if (!idle) fail("not idle at the end");
    if (beats_seen != beat_count) fail($sformatf("%0d beats, expected %0d", beats_seen, beat_count));
    if (reports_sent != result_count || takes != result_count) begin
      fail($sformatf("%0d reports sent and %0d results taken for %0d results", reports_sent, takes, result_count));
    end
    if (bubbles != 0) fail($sformatf("%0d bubbles within reports with TREADY high", bubbles));
    $display("report_stream: %0d reports, %0d beats, %0d cycles, TREADY %0d%%", reports_sent, beats_seen, cycle, ready_percent);
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end
endmodule

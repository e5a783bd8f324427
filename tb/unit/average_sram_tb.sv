// Unit testbench of average_sram
// Random mission traffic is checked against a memory model with the read data due
// three cycles after the request. In BIST mode the mission inputs keep toggling and
// must be ignored, and every checked read must flag exactly the words that differ.
module average_sram_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int READ_LATENCY = 3;
  localparam int ERROR_LATENCY = 5;
  localparam int ADDRESSES = 24;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DUT
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_error;

  average_sram dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error)
  );

  // Macro clock edges, one per request
  int macro_edges;

  initial macro_edges = 0;

  always @(posedge dut.macro_clk) if (rst_n) macro_edges++;

  // Cycle model
  logic [127:0] memory [256];
  logic [127:0] read_pipe [READ_LATENCY];
  logic         read_pipe_valid [READ_LATENCY];
  logic         error_pipe [ERROR_LATENCY];
  logic [127:0] expected_rdata;
  logic         rdata_known;
  int           errors;
  int           cycle;
  int           requests;
  int           reads_checked;
  int           bist_errors_expected;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic drive_mission(input int ce_percent);
    ce = $urandom_range(99) < ce_percent;
    we = $urandom_range(1);
    addr = 8'($urandom_range(ADDRESSES - 1)) + 8'd100;
    wdata = $urandom_range(3) == 0 ? {128{1'($urandom)}} : random_word();
    if ($urandom_range(7) == 0) wdata[$urandom_range(127)] ^= 1'b1;
  endtask

  task automatic drive_bist(input logic operate);
    bist_ce = operate;
    bist_we = $urandom_range(2) == 0;
    bist_addr = 8'($urandom_range(ADDRESSES - 1)) + 8'd100;
    bist_wdata = 1'($urandom);
    bist_check = operate && !bist_we && $urandom_range(3) != 0;
    bist_expect = 1'($urandom);
  endtask

  task automatic check();
    if (rdata_known && rdata !== expected_rdata) fail($sformatf("rdata %h, expected %h", rdata, expected_rdata));
    if (bist_error !== error_pipe[ERROR_LATENCY-1]) begin
      fail($sformatf("bist_error %b, expected %b", bist_error, error_pipe[ERROR_LATENCY-1]));
    end
  endtask

  task automatic advance();
    logic         request;
    logic         write;
    logic [7:0]   address;
    logic [127:0] data;
    logic         checked;
    request = bist_active ? bist_ce : ce;
    write = bist_active ? bist_we : we;
    address = bist_active ? bist_addr : addr;
    data = bist_active ? {128{bist_wdata}} : wdata;
    checked = bist_active && bist_check;

    // the read data of cycle t is in the read register from t + 3
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      read_pipe[stage] = read_pipe[stage-1];
      read_pipe_valid[stage] = read_pipe_valid[stage-1];
    end
    if (read_pipe_valid[READ_LATENCY-1]) begin
      expected_rdata = read_pipe[READ_LATENCY-1];
      rdata_known = 1'b1;
      reads_checked++;
    end
    for (int stage = ERROR_LATENCY - 1; stage > 0; stage--) begin
      error_pipe[stage] = error_pipe[stage-1];
    end
    read_pipe_valid[0] = request && !write;
    read_pipe[0] = memory[address];
    error_pipe[0] = checked && memory[address] !== {128{bist_expect}};
    if (error_pipe[0]) bist_errors_expected++;
    if (request) requests++;
    if (request && write) memory[address] = data;
  endtask

  task automatic run_cycle(input logic bist, input int ce_percent, input logic operate);
    @(negedge clk);
    cycle++;
    bist_active = bist;
    drive_mission(ce_percent);
    drive_bist(operate);
    #0.1;
    check();
    advance();
  endtask

  task automatic directed_cycle(input logic bist, input logic request, input logic write, input logic [7:0] address,
                                input logic [127:0] data, input logic check_read, input logic expected_bit);
    @(negedge clk);
    cycle++;
    bist_active = bist;
    ce = !bist && request;
    we = write;
    addr = address;
    wdata = data;
    bist_ce = bist && request;
    bist_we = write;
    bist_addr = address;
    bist_wdata = data[0];
    bist_check = bist && check_read;
    bist_expect = expected_bit;
    #0.1;
    check();
    advance();
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    requests = 0;
    reads_checked = 0;
    bist_errors_expected = 0;
    rdata_known = 1'b0;
    expected_rdata = '0;
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      read_pipe_valid[stage] = 1'b0;
      read_pipe[stage] = '0;
    end
    for (int stage = 0; stage < ERROR_LATENCY; stage++) begin
      error_pipe[stage] = 1'b0;
    end
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    bist_active = 1'b0;
    drive_bist(1'b0);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Fill the address window, then random traffic
    for (int address = 100; address < 100 + ADDRESSES; address++) begin
      @(negedge clk);
      cycle++;
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(address);
      wdata = random_word();
      #0.1;
      check();
      advance();
    end
    repeat (4000) run_cycle(1'b0, 60, 1'b0);
    repeat (200) run_cycle(1'b0, 5, 1'b0);

    // BIST with the mission inputs toggling
    repeat (4000) run_cycle(1'b1, 80, $urandom_range(99) < 70);
    repeat (2000) run_cycle(1'b0, 60, 1'b0);

    // Every bit of the word on its own, in both polarities
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int position = 0; position < 128; position++) begin
        logic [127:0] word;
        word = {128{1'(polarity)}};
        word[position] = !word[position];
        directed_cycle(1'b0, 1'b1, 1'b1, 8'd7, word, 1'b0, 1'b0);
        directed_cycle(1'b1, 1'b1, 1'b0, 8'd7, '0, 1'b1, 1'(polarity));
        directed_cycle(1'b1, 1'b1, 1'b1, 8'd8, {128{1'(polarity)}}, 1'b0, 1'b0);
        directed_cycle(1'b1, 1'b1, 1'b0, 8'd8, '0, 1'b1, 1'(polarity));
      end
    end
    repeat (8) run_cycle(1'b0, 0, 1'b0);

    if (macro_edges != requests) fail($sformatf("%0d macro clock edges for %0d requests", macro_edges, requests));
    if (bist_errors_expected == 0 || reads_checked == 0) fail("no checked reads or no expected BIST errors");
    $display("average_sram: %0d requests, %0d reads, %0d BIST errors flagged", requests, reads_checked, bist_errors_expected);
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end
endmodule

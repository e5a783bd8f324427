// Testbench of mbist_controller with nine macro models that inject faults
`timescale 1ps/1ps

module mbist_controller_tb;

  localparam int CLK_PERIOD = 888;
  localparam int TCK_PERIOD = 40000;
  localparam int ROW_WORDS = 64;
  localparam int AVERAGE_WORDS = 256;
  localparam int SETTLE_CYCLES = 4;

  int errors = 0;
  int max_errors = 30;

  initial void'($value$plusargs("max_errors=%d", max_errors));

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       bist_run = 1'b0;
  logic       core_idle = 1'b1;
  logic       hold_request;
  logic       bist_active;
  logic       bist_ce_row;
  logic       bist_ce_avg;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wdata;
  logic       bist_check;
  logic       bist_expect;
  logic [8:0] bist_error;
  logic       bist_clear;
  logic       bist_done;
  logic       bist_pass;
  logic       bist_fail;
  logic [8:0] bist_fail_mask;

  always #(CLK_PERIOD / 2) clk = !clk;

  mbist_controller dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .bist_run(bist_run),
    .core_idle(core_idle),
    .hold_request(hold_request),
    .bist_active(bist_active),
    .bist_ce_row(bist_ce_row),
    .bist_ce_avg(bist_ce_avg),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(bist_error),
    .bist_clear(bist_clear),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_fail_mask(bist_fail_mask)
  );

  // Six row SRAMs and three average SRAMs, with their faults
  int   fault_kind [9];
  int   fault_address [9];
  int   fault_victim [9];
  int   fault_bit [9];
  logic fault_value [9];
  logic clear_counts = 1'b0;

  for (genvar i = 0; i < 9; i++) begin : macros
    mbist_macro_model #(
      .WORDS((i < 6) ? ROW_WORDS : AVERAGE_WORDS)
    ) model (
      .clk(clk),
      .bist_active(bist_active),
      .bist_ce((i < 6) ? bist_ce_row : bist_ce_avg),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_error(bist_error[i]),
      .fault_kind(fault_kind[i]),
      .fault_address(fault_address[i]),
      .fault_victim(fault_victim[i]),
      .fault_bit(fault_bit[i]),
      .fault_value(fault_value[i]),
      .clear_counts(clear_counts)
    );
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // March C- operations in order: {we, data, address}
  int expected [$];

  function automatic int operation(input logic we, input logic data, input int address);
    return (int'(we) << 9) | (int'(data) << 8) | address;
  endfunction

  task automatic build_expected();
    int words;
    expected.delete();
    for (int group = 0; group < 2; group++) begin
      words = (group == 0) ? ROW_WORDS : AVERAGE_WORDS;
      for (int a = 0; a < words; a++) begin
        expected.push_back(operation(1'b1, 1'b0, a));
      end
      for (int a = 0; a < words; a++) begin
        expected.push_back(operation(1'b0, 1'b0, a));
        expected.push_back(operation(1'b1, 1'b1, a));
      end
      for (int a = 0; a < words; a++) begin
        expected.push_back(operation(1'b0, 1'b1, a));
        expected.push_back(operation(1'b1, 1'b0, a));
      end
      for (int a = words - 1; a >= 0; a--) begin
        expected.push_back(operation(1'b0, 1'b0, a));
        expected.push_back(operation(1'b1, 1'b1, a));
      end
      for (int a = words - 1; a >= 0; a--) begin
        expected.push_back(operation(1'b0, 1'b1, a));
        expected.push_back(operation(1'b1, 1'b0, a));
      end
      for (int a = 0; a < words; a++) begin
        expected.push_back(operation(1'b0, 1'b0, a));
      end
    end
  endtask

  // Bus monitor: every operation in order, the groups one at a time, and the
  // macros taken only after the core has settled under hold_request.
  int  position = 0;
  int  idle_run = 0;
  int  active_cycles = 0;
  int  clears = 0;
  logic active_previous = 1'b0;
  logic done_previous = 1'b0;
  logic data;
  int  group_words;

  bit monitoring = 1'b0;

  always @(posedge clk) begin
    if (monitoring && (bist_ce_row || bist_ce_avg)) begin
      data = bist_we ? bist_wdata : bist_expect;
      if (!bist_active) begin
        fail("chip enable without bist_active");
      end
      if (bist_ce_row && bist_ce_avg) begin
        fail("both groups enabled");
      end
      if (bist_we == bist_check) begin
        fail("an operation must be a write or a checked read");
      end
      group_words = bist_ce_row ? ROW_WORDS : AVERAGE_WORDS;
      if (position >= expected.size()) begin
        fail("more operations than March C- has");
      end else if ((operation(bist_we, data, int'(bist_addr)) != expected[position]) || ((position < 10 * ROW_WORDS) != bist_ce_row)) begin
        fail($sformatf("operation %0d: we %b data %b address %0d row %b, expected %h", position, bist_we, data, bist_addr, bist_ce_row, expected[position]));
      end
      position++;
    end
    if (monitoring && bist_active && !hold_request) begin
      fail("bist_active without hold_request");
    end
    if (monitoring && bist_active && !active_previous && (idle_run < SETTLE_CYCLES)) begin
      fail($sformatf("macros taken after %0d idle cycles", idle_run));
    end
    if (monitoring && bist_clear && !(bist_done && !done_previous)) begin
      fail("bist_clear outside the end of a run");
    end
    if (monitoring && bist_done && !done_previous) begin
      if (!bist_clear) begin
        fail("run ended without bist_clear");
      end
      if (hold_request || bist_active) begin
        fail("hold_request or bist_active still high at done");
      end
    end
    clears += int'(bist_clear);
    active_cycles += int'(bist_active);
    idle_run = (hold_request && core_idle) ? idle_run + 1 : 0;
    active_previous = bist_active;
    done_previous = bist_done;
  end

  task automatic wait_clock(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    #1;
  endtask

  // bist_run changes on TCK edges, asynchronous to clk
  task automatic set_run(input logic level);
    #($urandom_range(TCK_PERIOD));
    bist_run = level;
  endtask

  task automatic clear_models();
    for (int i = 0; i < 9; i++) begin
      fault_kind[i] = 0;
    end
    clear_counts = 1'b1;
    #1;
    clear_counts = 1'b0;
  endtask

  task automatic set_fault(input int macro, input int kind, input int address, input int victim, input int bit_index, input logic value);
    fault_kind[macro] = kind;
    fault_address[macro] = address;
    fault_victim[macro] = victim;
    fault_bit[macro] = bit_index;
    fault_value[macro] = value;
  endtask

  // One run: start, drain with the core busy for a while, and check the result
  int start_to_hold = 0;
  int start_to_done = 0;
  int active_per_run = 0;

  task automatic run_bist(input logic [8:0] expected_mask, input int busy_cycles, input string label);
    int clears_before;
    int active_before;
    realtime started;
    clears_before = clears;
    active_before = active_cycles;
    position = 0;
    build_expected();
    set_run(1'b0);
    wait_clock(4);
    core_idle = busy_cycles < 0;
    bist_run = 1'b1;
    started = $realtime;
    fork
      begin
        wait (hold_request);
      end
      begin
        wait_clock(8);
      end
    join_any
    disable fork;
    start_to_hold = int'(($realtime - started) / CLK_PERIOD);
    if (!hold_request) begin
      fail({label, ": no hold_request"});
    end
    if (bist_done || bist_pass || bist_fail || (bist_fail_mask != '0)) begin
      fail({label, ": status not cleared at the start"});
    end

    // A short idle pulse must not start the run
    if (busy_cycles >= 0) begin
      wait_clock(busy_cycles);
      core_idle = 1'b1;
      wait_clock(SETTLE_CYCLES - 2);
      core_idle = 1'b0;
      wait_clock(3);
      if (bist_active) begin
        fail({label, ": macros taken on a short idle pulse"});
      end
    end
    core_idle = 1'b1;

    fork
      begin
        wait (bist_done);
      end
      begin
        wait_clock(5000);
      end
    join_any
    disable fork;
    start_to_done = int'(($realtime - started) / CLK_PERIOD);
    active_per_run = active_cycles - active_before;
    wait_clock(2);
    if (!bist_done) begin
      fail({label, ": run did not finish"});
    end
    if (position != expected.size()) begin
      fail($sformatf("%s: %0d operations, March C- has %0d", label, position, expected.size()));
    end
    if ((bist_fail_mask !== expected_mask) || (bist_pass !== (expected_mask == '0)) || (bist_fail !== (expected_mask != '0))) begin
      fail($sformatf("%s: mask %b pass %b fail %b, expected mask %b", label, bist_fail_mask, bist_pass, bist_fail, expected_mask));
    end
    if (clears - clears_before != 1) begin
      fail($sformatf("%s: %0d valid-mask clears", label, clears - clears_before));
    end

    // The result holds until the next start, whatever the run bit does
    set_run(1'b0);
    wait_clock(20);
    if (!bist_done || (bist_fail_mask !== expected_mask)) begin
      fail({label, ": result not held"});
    end
  endtask

  logic [8:0] mask;

  initial begin
    wait_clock(20);
    rst_n = 1'b1;
    wait_clock(5);
    monitoring = 1'b1;
    if (hold_request || bist_active || bist_done) begin
      fail("not idle after reset");
    end

    // Clean memories, the core idle throughout
    clear_models();
    run_bist(9'd0, -1, "clean");
    $display("mbist_controller: run bit to hold_request %0d cycles, bist_active %0d cycles, run bit to done %0d cycles",
             start_to_hold, active_per_run, start_to_done);
    if (active_per_run != 10 * (ROW_WORDS + AVERAGE_WORDS) + 5) begin
      fail($sformatf("bist_active for %0d cycles", active_per_run));
    end

    // A stuck bit in each macro in turn
    for (int macro = 0; macro < 9; macro++) begin
      clear_models();
      set_fault(macro, 1, $urandom_range((macro < 6) ? ROW_WORDS - 1 : AVERAGE_WORDS - 1), 0, $urandom_range(7), 1'($urandom_range(1)));
      run_bist(9'(1 << macro), $urandom_range(50), $sformatf("stuck bit in macro %0d", macro));
    end

    // Transition and coupling faults, and a few macros at once
    for (int macro = 0; macro < 9; macro++) begin
      clear_models();
      set_fault(macro, 3, $urandom_range(63), 0, $urandom_range(7), 1'b0);
      run_bist(9'(1 << macro), 3, $sformatf("transition fault in macro %0d", macro));
      clear_models();
      set_fault(macro, 4, 10 + $urandom_range(40), $urandom_range(1) ? 5 : 60, $urandom_range(7), 1'b0);
      run_bist(9'(1 << macro), 3, $sformatf("coupling fault in macro %0d", macro));
    end
    for (int trial = 0; trial < 6; trial++) begin
      clear_models();
      mask = 9'($urandom());
      for (int macro = 0; macro < 9; macro++) begin
        if (mask[macro]) begin
          set_fault(macro, 1, $urandom_range(63), 0, $urandom_range(7), 1'($urandom_range(1)));
        end
      end
      run_bist(mask, $urandom_range(20), "several stuck bits");
    end

    // Faults seen only by the last read of a group, the run's last read included
    clear_models();
    set_fault(5, 2, ROW_WORDS - 1, 0, 3, 1'b0);
    run_bist(9'b0_0010_0000, 0, "last read of the row group");
    clear_models();
    set_fault(8, 2, AVERAGE_WORDS - 1, 0, 6, 1'b0);
    run_bist(9'b1_0000_0000, 0, "last read of the run");

    // Run bit toggled during a run: the run goes to its end once
    clear_models();
    build_expected();
    position = 0;
    bist_run = 1'b1;
    wait_clock(2000);
    bist_run = 1'b0;
    wait_clock(200);
    bist_run = 1'b1;
    wait_clock(2000);
    if (!bist_done || (position != expected.size())) begin
      fail("run bit toggled in a run: the run did not finish once");
    end
    wait_clock(100);
    if (hold_request) begin
      fail("run bit toggled in a run started another run");
    end

    // rst_n aborts a run and clears the status; a run bit left high does not restart
    bist_run = 1'b0;
    wait_clock(10);
    position = 0;
    bist_run = 1'b1;
    wait_clock(1000);
    #($urandom_range(CLK_PERIOD));
    rst_n = 1'b0;
    wait_clock(2);
    if (hold_request || bist_active || bist_done || bist_pass || bist_fail || (bist_fail_mask != '0)) begin
      fail("rst_n did not abort the run");
    end
    wait_clock(16);
    rst_n = 1'b1;
    wait_clock(200);
    if (hold_request) begin
      fail("run bit left high restarted BIST after rst_n");
    end

    // A run bit that rises during rst_n does not start BIST either
    bist_run = 1'b0;
    wait_clock(10);
    rst_n = 1'b0;
    wait_clock(4);
    bist_run = 1'b1;
    wait_clock(12);
    rst_n = 1'b1;
    wait_clock(200);
    if (hold_request) begin
      fail("run bit raised in rst_n started BIST");
    end

    // The next edge starts normally
    clear_models();
    run_bist(9'd0, 5, "after rst_n");
    clear_models();
    run_bist(9'd0, 30, "core busy at the start");

    if (errors == 0) begin
      $display("PASS mbist_controller");
    end else begin
      $display("FAIL mbist_controller: %0d errors", errors);
    end
    $finish;
  end

endmodule

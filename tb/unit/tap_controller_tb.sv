// Testbench of tap_controller: directed tests and a random walk against a reference model
`timescale 1ps/1ps

module tap_controller_tb;

  localparam int TCK_PERIOD = 40000;
  localparam logic [31:0] IDCODE_VALUE = 32'h0BEA_5001;

  int errors = 0;
  int max_errors = 30;

  initial void'($value$plusargs("max_errors=%d", max_errors));

  logic       tck = 1'b0;
  logic       tck_running = 1'b1;
  logic       trst_n = 1'b0;
  logic       tap_tms = 1'b1;
  logic       tap_tdi = 1'b0;
  logic       tap_tdo;
  logic       bist_run;
  logic       bist_done = 1'b0;
  logic       bist_pass = 1'b0;
  logic       bist_fail = 1'b0;
  logic [8:0] bist_fail_mask = '0;

  tap_controller dut (
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_fail_mask(bist_fail_mask)
  );

  initial begin
    forever begin
      #(TCK_PERIOD / 2);
      if (tck_running) begin
        tck = !tck;
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // Reference model, written from the standard's state diagram
  string model_state = "TEST_LOGIC_RESET";
  logic [3:0]  model_ir_shift = 4'b0001;
  logic [3:0]  model_ir = 4'b0001;
  logic [31:0] model_dr = '0;
  logic        model_run = 1'b0;
  logic        model_pending = 1'b0;
  logic        model_start = 1'b0;
  logic [1:0]  model_done_pipe = '0;
  int          model_age = 0;
  logic [10:0] model_copy = '0;
  logic        model_tdo = 1'b0;
  bit          model_checking = 1'b1;
  int          visits [string];
  int          status_captures = 0;

  function automatic string next_state(input string state, input logic tms);
    case (state)
      "TEST_LOGIC_RESET": return tms ? "TEST_LOGIC_RESET" : "RUN_TEST_IDLE";
      "RUN_TEST_IDLE": return tms ? "SELECT_DR_SCAN" : "RUN_TEST_IDLE";
      "SELECT_DR_SCAN": return tms ? "SELECT_IR_SCAN" : "CAPTURE_DR";
      "CAPTURE_DR": return tms ? "EXIT1_DR" : "SHIFT_DR";
      "SHIFT_DR": return tms ? "EXIT1_DR" : "SHIFT_DR";
      "EXIT1_DR": return tms ? "UPDATE_DR" : "PAUSE_DR";
      "PAUSE_DR": return tms ? "EXIT2_DR" : "PAUSE_DR";
      "EXIT2_DR": return tms ? "UPDATE_DR" : "SHIFT_DR";
      "UPDATE_DR": return tms ? "SELECT_DR_SCAN" : "RUN_TEST_IDLE";
      "SELECT_IR_SCAN": return tms ? "TEST_LOGIC_RESET" : "CAPTURE_IR";
      "CAPTURE_IR": return tms ? "EXIT1_IR" : "SHIFT_IR";
      "SHIFT_IR": return tms ? "EXIT1_IR" : "SHIFT_IR";
      "EXIT1_IR": return tms ? "UPDATE_IR" : "PAUSE_IR";
      "PAUSE_IR": return tms ? "EXIT2_IR" : "PAUSE_IR";
      "EXIT2_IR": return tms ? "UPDATE_IR" : "SHIFT_IR";
      "UPDATE_IR": return tms ? "SELECT_DR_SCAN" : "RUN_TEST_IDLE";
      default: return "TEST_LOGIC_RESET";
    endcase
  endfunction

  function automatic int dr_length(input logic [3:0] instruction);
    case (instruction)
      4'b0001: return 32;
      4'b1001: return 12;
      default: return 1;
    endcase
  endfunction

  // The status reads as done once done has been seen for three edges, and then shows the
  // copy taken at the first of them
  function automatic bit status_ready();
    return model_done_pipe[1] && (model_age == 3) && !model_pending;
  endfunction

  function automatic logic [31:0] dr_capture(input logic [3:0] instruction);
    case (instruction)
      4'b0001: return IDCODE_VALUE;
      4'b1000: return {31'd0, model_run};
      4'b1001: return status_ready() ? {20'd0, model_copy, 1'b1} : '0;
      default: return '0;
    endcase
  endfunction

  task automatic model_reset();
    model_state = "TEST_LOGIC_RESET";
    model_ir_shift = 4'b0001;
    model_ir = 4'b0001;
    model_dr = '0;
    model_run = 1'b0;
    model_pending = 1'b0;
    model_age = 0;
    model_copy = '0;
    model_tdo = 1'b0;
  endtask

  // Rising edge: compare TDO as a tester samples it, then update the model
  always @(posedge tck) begin
    if (trst_n) begin
      if (model_checking && (tap_tdo !== model_tdo)) begin
        fail($sformatf("TDO %b, model %b in %s", tap_tdo, model_tdo, model_state));
      end
      visits[model_state]++;
      if ((model_state == "CAPTURE_DR") && (model_ir == 4'b1001) && status_ready()) begin
        status_captures++;
      end
      case (model_state)
        "TEST_LOGIC_RESET": model_ir = 4'b0001;
        "CAPTURE_IR": model_ir_shift = 4'b0001;
        "SHIFT_IR": model_ir_shift = {tap_tdi, model_ir_shift[3:1]};
        "UPDATE_IR": model_ir = model_ir_shift;
        "CAPTURE_DR": model_dr = dr_capture(model_ir);
        "SHIFT_DR": begin
          model_dr = model_dr >> 1;
          model_dr[dr_length(model_ir) - 1] = tap_tdi;
        end
        default: ;
      endcase
      if (!model_done_pipe[1]) begin
        model_age = 0;
      end else if (model_age != 3) begin
        if (model_age == 0) begin
          model_copy = {bist_fail_mask, bist_fail, bist_pass};
        end
        model_age++;
      end
      model_done_pipe = {model_done_pipe[0], bist_done};
      model_state = next_state(model_state, tap_tms);
      #1;
      if (model_checking && (dut.state.name() != model_state)) begin
        fail($sformatf("state %s, model %s", dut.state.name(), model_state));
      end
      if (model_checking && (bist_run !== model_run)) begin
        fail($sformatf("bist_run %b, model %b", bist_run, model_run));
      end
      if (model_checking && (tap_tdo !== model_tdo)) begin
        fail("TDO changed on a rising edge");
      end
    end
  end

  // Falling edge: the run bit updates in Update-DR, TDO changes
  always @(negedge tck) begin
    if (trst_n) begin
      if (model_state == "TEST_LOGIC_RESET") begin
        model_run = 1'b0;
      end else if ((model_state == "UPDATE_DR") && (model_ir == 4'b1000)) begin
        model_start = model_dr[0] && !model_run;
        model_run = model_dr[0];
      end
      if (model_start) begin
        model_pending = 1'b1;
      end else if (!model_done_pipe[1]) begin
        model_pending = 1'b0;
      end
      model_start = 1'b0;
      if (model_state == "SHIFT_IR") begin
        model_tdo = model_ir_shift[0];
      end else if (model_state == "SHIFT_DR") begin
        model_tdo = model_dr[0];
      end else begin
        model_tdo = 1'b0;
      end
      #1;
      if (model_checking && (bist_run !== model_run)) begin
        fail($sformatf("bist_run %b after the falling edge, model %b", bist_run, model_run));
      end
    end
  end

  always @(negedge trst_n) begin
    model_reset();
    #1;
    if ((tap_tdo !== 1'b0) || (bist_run !== 1'b0)) begin
      fail("trst_n did not clear TDO and the run bit at once");
    end
  end

  // Tester actions: drive TMS and TDI after the falling edge, sample TDO at the rising edge
  task automatic clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    #1000;
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    #2;
  endtask

  task automatic clock_tms(input logic tms);
    logic unused;
    clock(tms, 1'b0, unused);
  endtask

  task automatic go_reset_by_tms();
    repeat (5) begin
      clock_tms(1'b1);
    end
  endtask

  // From Run-Test/Idle or Test-Logic-Reset: load an instruction and return the captured bits
  task automatic load_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic tdo;
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock((i == 3), instruction[i], tdo);
      captured[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  // From Run-Test/Idle or Test-Logic-Reset: shift count bits of a data register
  task automatic scan_data(input int count, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < count; i++) begin
      clock((i == count - 1), data_in[i], tdo);
      data_out[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  // Length and captured value of the register selected by an instruction
  task automatic measure_register(output int length, output logic [31:0] captured);
    logic [63:0] pattern;
    logic [63:0] result;
    pattern = {$urandom(), $urandom()};
    scan_data(64, pattern, result);
    length = -1;
    for (int candidate = 1; candidate <= 32; candidate++) begin
      if ((length < 0) && ((result >> candidate) == (pattern & (64'hFFFF_FFFF_FFFF_FFFF >> candidate)))) begin
        length = candidate;
      end
    end
    captured = '0;
    if (length > 0) begin
      captured = 32'(result & ((64'd1 << length) - 1));
    end
  endtask

  task automatic pulse_trst();
    #3000;
    trst_n = 1'b0;
    #($urandom_range(5000, 15000));
    trst_n = 1'b1;
  endtask

  int          length;
  logic [31:0] captured;
  logic [3:0]  ir_captured;
  logic [63:0] result;
  logic        tdo;
  string       paths [16];
  logic [11:0] expected_status;
  int          old_status_reads = 0;
  int          cleared_reads = 0;

  initial begin
    int model_setting;
    model_setting = 1;
    void'($value$plusargs("model=%d", model_setting));
    model_checking = model_setting != 0;
    #(3 * TCK_PERIOD);

    // IDCODE straight after trst_n, released with TMS high
    tap_tms = 1'b1;
    trst_n = 1'b1;
    clock_tms(1'b1);
    scan_data(32, '0, result);
    if (result[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n read %h", result[31:0]));
    end
    if (result[0] !== 1'b1) begin
      fail("first IDCODE bit is not 1");
    end

    // Released with TMS high, straight to Shift-IR: the capture ends in 01
    pulse_trst();
    clock_tms(1'b1);
    load_instruction(4'b0001, ir_captured);
    if (ir_captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b", ir_captured));
    end

    // The first rising edge after trst_n rises is taken
    @(negedge tck);
    tap_tms = 1'b0;
    trst_n = 1'b0;
    #(TCK_PERIOD / 2 - 2000);
    trst_n = 1'b1;
    @(posedge tck);
    #1;
    if (dut.state.name() != "RUN_TEST_IDLE") begin
      fail("first edge after trst_n release was not taken");
    end
    scan_data(32, '0, result);
    if (result[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE right after release read %h", result[31:0]));
    end

    // Every instruction code: length and captured value of its register
    for (int code = 0; code < 16; code++) begin
      load_instruction(4'(code), ir_captured);
      if (ir_captured[1:0] !== 2'b01) begin
        fail($sformatf("instruction capture %b", ir_captured));
      end
      measure_register(length, captured);
      case (code)
        1: begin
          if ((length != 32) || (captured !== IDCODE_VALUE)) begin
            fail($sformatf("IDCODE: length %0d, captured %h", length, captured));
          end
        end
        8: begin
          if ((length != 1) || (captured !== 32'd0)) begin
            fail($sformatf("BIST_CTRL: length %0d, captured %h", length, captured));
          end
        end
        9: begin
          if ((length != 12) || (captured !== 32'd0)) begin
            fail($sformatf("BIST_STATUS: length %0d, captured %h", length, captured));
          end
        end
        default: begin
          if ((length != 1) || (captured !== 32'd0)) begin
            fail($sformatf("code %b is not BYPASS: length %0d, captured %h", 4'(code), length, captured));
          end
        end
      endcase
    end

    // BIST_CTRL: the run bit changes at Update-DR only, and reads back. The
    // scans above may have left it set, so start from Test-Logic-Reset.
    go_reset_by_tms();
    if (bist_run !== 1'b0) begin
      fail("Test-Logic-Reset left the run bit set");
    end
    load_instruction(4'b1000, ir_captured);
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    clock(1'b1, 1'b1, tdo);
    if (bist_run !== 1'b0) begin
      fail("run bit set before Update-DR");
    end
    clock_tms(1'b1);
    if (bist_run !== 1'b0) begin
      fail("run bit set on entering Update-DR");
    end
    @(negedge tck);
    #1;
    if (bist_run !== 1'b1) begin
      fail("run bit not set on the falling edge in Update-DR");
    end
    #999;
    tap_tms = 1'b0;
    @(posedge tck);
    #2;
    measure_register(length, captured);
    if (captured !== 32'd1) begin
      fail("BIST_CTRL does not capture the run bit");
    end
    scan_data(1, 64'd0, result);
    if (bist_run !== 1'b0) begin
      fail("run bit not cleared");
    end
    scan_data(1, 64'd1, result);
    go_reset_by_tms();
    if (bist_run !== 1'b0) begin
      fail("Test-Logic-Reset left the run bit set");
    end
    load_instruction(4'b1000, ir_captured);
    scan_data(1, 64'd1, result);
    pulse_trst();
    if (bist_run !== 1'b0) begin
      fail("trst_n left the run bit set");
    end

    // BIST_STATUS: zero until done, then the held result
    bist_pass = 1'b1;
    bist_fail = 1'b1;
    bist_fail_mask = 9'h1A5;
    load_instruction(4'b1001, ir_captured);
    scan_data(12, '0, result);
    if (result[11:0] !== 12'd0) begin
      fail($sformatf("BIST_STATUS before done read %h", result[11:0]));
    end
    bist_done = 1'b1;
    bist_pass = 1'b0;
    repeat (3) begin
      clock_tms(1'b0);
    end
    scan_data(12, '0, result);
    if (result[11:0] !== {9'h1A5, 1'b1, 1'b0, 1'b1}) begin
      fail($sformatf("BIST_STATUS after done read %h", result[11:0]));
    end

    // A new start reads as not done until done has fallen and risen again
    load_instruction(4'b1000, ir_captured);
    scan_data(1, 64'd1, result);
    bist_fail = 1'b0;
    bist_fail_mask = '0;
    load_instruction(4'b1001, ir_captured);
    scan_data(12, '0, result);
    if (result[11:0] !== 12'd0) begin
      fail($sformatf("BIST_STATUS right after a start read %h", result[11:0]));
    end
    bist_done = 1'b0;
    repeat (4) begin
      clock_tms(1'b0);
    end
    bist_done = 1'b1;
    bist_pass = 1'b1;
    repeat (3) begin
      clock_tms(1'b0);
    end
    scan_data(12, '0, result);
    if (result[11:0] !== 12'b0000_0000_0011) begin
      fail($sformatf("BIST_STATUS of the second run read %h", result[11:0]));
    end

    // Done latency: a capture at the fifth TCK edge after done rises still reads zero,
    // one at the sixth reads the status
    for (int edges = 4; edges <= 8; edges++) begin
      bist_done = 1'b0;
      repeat (4) begin
        clock_tms(1'b0);
      end
      bist_fail_mask = 9'h0C3;
      bist_fail = 1'b1;
      bist_pass = 1'b0;
      bist_done = 1'b1;
      repeat (edges - 4) begin
        clock_tms(1'b0);
      end
      scan_data(12, '0, result);
      expected_status = (edges >= 6) ? {9'h0C3, 1'b1, 1'b0, 1'b1} : 12'd0;
      if (result[11:0] !== expected_status) begin
        fail($sformatf("BIST_STATUS captured %0d edges after done rose read %h, expected %h", edges,
                       result[11:0], expected_status));
      end
    end

    // Core reset under a finished run: done and the status fall at one clock edge, at a
    // random point of the TCK cycle and some edges ahead of the capture. The capture must
    // return the old status whole or zero.
    for (int trial = 0; trial < 60; trial++) begin
      logic [11:0] old_status;
      int clear_cycle;
      bist_fail_mask = 9'($urandom_range(511, 1));
      bist_pass = 1'($urandom);
      bist_fail = !bist_pass;
      bist_done = 1'b1;
      old_status = {bist_fail_mask, bist_fail, bist_pass, 1'b1};
      repeat (8) begin
        clock_tms(1'b0);
      end

      // The capture comes at the sixth edge from here, the clear in the cycle before
      // edge clear_cycle
      clear_cycle = 1 + (trial % 6);
      fork
        begin
          repeat (clear_cycle - 1) begin
            @(posedge tck);
          end
          #($urandom_range(TCK_PERIOD - 4, 2));
          bist_done = 1'b0;
          bist_pass = 1'b0;
          bist_fail = 1'b0;
          bist_fail_mask = '0;
        end
      join_none
      repeat (2) begin
        clock_tms(1'b0);
      end
      scan_data(12, '0, result);
      if (result[11:0] === old_status) begin
        old_status_reads++;
      end else if (result[11:0] === 12'd0) begin
        cleared_reads++;
      end else begin
        fail($sformatf("BIST_STATUS across a core reset read %h, old status %h, clear %0d edges before the capture",
                       result[11:0], old_status, 6 - clear_cycle));
      end
    end
    if ((old_status_reads == 0) || (cleared_reads == 0)) begin
      fail($sformatf("core reset captures: %0d with the old status, %0d with zero", old_status_reads, cleared_reads));
    end

    // Five TCK edges with TMS high reset the TAP from every state, paths from Run-Test/Idle
    paths[0] = "111";
    paths[1] = "";
    paths[2] = "1";
    paths[3] = "10";
    paths[4] = "100";
    paths[5] = "101";
    paths[6] = "1010";
    paths[7] = "10101";
    paths[8] = "1011";
    paths[9] = "11";
    paths[10] = "110";
    paths[11] = "1100";
    paths[12] = "1101";
    paths[13] = "11010";
    paths[14] = "110101";
    paths[15] = "11011";
    for (int target = 0; target < 16; target++) begin
      go_reset_by_tms();
      load_instruction(4'b1111, ir_captured);
      for (int step = 0; step < paths[target].len(); step++) begin
        clock_tms(paths[target][step] == "1");
      end
      if (int'(dut.state) != target) begin
        fail($sformatf("path to state %0d reached %s", target, dut.state.name()));
      end
      go_reset_by_tms();
      scan_data(32, '0, result);
      if (result[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("reset by TMS from %0d read %h", target, result[31:0]));
      end
    end

    // trst_n in the middle of Shift-DR, with TCK stopped
    load_instruction(4'b0001, ir_captured);
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    @(negedge tck);
    #1;
    tck_running = 1'b0;
    #5000;
    if (tap_tdo !== 1'b1) begin
      fail("TDO not driven in Shift-DR");
    end
    trst_n = 1'b0;
    #2000;
    if ((tap_tdo !== 1'b0) || (dut.state.name() != "TEST_LOGIC_RESET")) begin
      fail("asynchronous trst_n did not reset the TAP");
    end
    trst_n = 1'b1;
    #5000;
    tck_running = 1'b1;

    // Random walk with random status inputs and trst_n pulses
    for (int step = 0; step < 40000; step++) begin
      clock(($urandom_range(99) < 35), $urandom_range(1), tdo);
      if ($urandom_range(99) < 3) begin
        bist_done = $urandom_range(1);
      end
      if ($urandom_range(99) < 3) begin
        bist_pass = $urandom_range(1);
        bist_fail = $urandom_range(1);
        bist_fail_mask = 9'($urandom());
      end
      if ($urandom_range(999) < 2) begin
        go_reset_by_tms();
      end
      if ($urandom_range(999) < 1) begin
        pulse_trst();
      end
      if ($urandom_range(999) < 20) begin
        load_instruction(($urandom_range(1) == 0) ? 4'($urandom()) : 4'b1000 | 4'($urandom_range(1)), ir_captured);
      end
    end

    $display("tap_controller: state visits, Shift-DR %0d, Shift-IR %0d, Pause-DR %0d, Exit2-IR %0d; BIST_STATUS captures with done %0d",
             visits["SHIFT_DR"], visits["SHIFT_IR"], visits["PAUSE_DR"], visits["EXIT2_IR"], status_captures);
    $display("  captures across a core reset: %0d old status, %0d zero", old_status_reads, cleared_reads);
    if (visits.num() != 16) begin
      fail($sformatf("only %0d states visited", visits.num()));
    end
    if (errors == 0) begin
      $display("PASS tap_controller");
    end else begin
      $display("FAIL tap_controller: %0d errors", errors);
    end
    $finish;
  end

endmodule

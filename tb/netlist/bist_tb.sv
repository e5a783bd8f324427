// Memory BIST through the TAP on the gate-level netlist, clean or with one stuck-at cell
module netlist_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_faults::*;

  // Opcodes, TCK vectors and status fields from the TAP map
  `include "tap_map.svh"

  // Clocks in ns at the map's frequencies, with the phases of the top-level testbench
  localparam real CLK_PERIOD = TAP_CLK_PERIOD;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = TAP_TCK_PERIOD;
  localparam real CLK_START = 1.137;
  localparam real PCLK_START = 2.291;
  localparam real TCK_START = 3.713;
  localparam real RESET_SKEW = 0.100;
  localparam logic [8:0] STUCK_VALUES = 9'b010_101_010;

  // Ports, stream and APB idle
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [6:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  beam_selector dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin : core_clock
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin : apb_clock
    #(PCLK_START);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  initial begin : test_clock
    #(TCK_START);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  int error_count = 0;
  string run_name = "clean";

  function automatic void fail(string message);
    error_count++;
    $display("[%0.3f ns] ERROR %s: %s", $realtime, run_name, message);
  endfunction

  // TDO of one step against the map, and the bits that it shifted out
  logic [31:0] shifted;
  logic [31:0] shifted_expected;
  int shift_count;
  int cycle_count;
  int differing;
  int first_difference;

  task automatic step_begin();
    shifted = '0;
    shifted_expected = '0;
    shift_count = 0;
    cycle_count = 0;
    differing = 0;
    first_difference = -1;
  endtask

  task automatic step_end(input int step);
    if (differing > 0) begin
      fail($sformatf("step %0d (%s): TDO differs from the map in %0d of %0d TCK cycles, first at cycle %0d, shifted out 0x%0h, expected 0x%0h",
                     step, tap_step_name(step), differing, cycle_count, first_difference, shifted, shifted_expected));
    end else if (shift_count > 0) begin
      $display("- step %0d (%s): 0x%0h", step, tap_step_name(step), shifted);
    end
  endtask

  // Stuck-at cell of one macro, placed as in the top-level testbench
  task automatic set_fault(input int macro);
    int depth;
    int width;
    depth = macro < 6 ? 64 : 256;
    width = macro < 6 ? 256 : 128;
    stuck_word[macro] = STUCK_VALUES[macro] ? depth - 1 - 11 * macro : 9 * macro;
    stuck_bit[macro] = STUCK_VALUES[macro] ? (37 * macro + 5) % width : width - 1 - 7 * macro;
    stuck_value = STUCK_VALUES;
    stuck = 9'(1 << macro);
  endtask

  initial begin : main
    int fault;
    int step;
    int result_bit;
    logic [15:0] word;
    logic [31:0] result;
    logic [31:0] status;
    logic expected;
    logic tdo;
    real start_time;
    real read_time;

    if (!$value$plusargs("fault=%d", fault)) begin
      fault = -1;
    end
    if (fault < -1 || fault >= MACROS) begin
      $display("ERROR +fault=%0d is not -1 (clean) or a macro number 0 to %0d", fault, MACROS - 1);
      $display("NETLIST BIST FAIL");
      $fatal(1);
    end

    // Power-on resets
    #(20.0);
    trst_n = 1'b1;
    repeat (5) begin
      @(posedge pclk);
    end
    #(1.7);
    presetn = 1'b1;
    repeat (24) begin
      @(posedge clk);
    end
    #(RESET_SKEW);
    rst_n = 1'b1;

    // Every macro model must have taken its fault number
    if (present !== 9'h1FF) begin
      fail($sformatf("macro models took fault numbers %09b, expected all nine", present));
    end

    // A faulty run replaces the map's clean result by done, fail and its macro
    result = '0;
    if (fault >= 0) begin
      run_name = $sformatf("macro %0d stuck", fault);
      set_fault(fault);
      result[STATUS_DONE] = 1'b1;
      result[STATUS_FAIL] = 1'b1;
      result[STATUS_MASK + fault] = 1'b1;
      $display("%s: word %0d bit %0d stuck at %b", run_name, stuck_word[fault], stuck_bit[fault], stuck_value[fault]);
    end

    // The map's sequence, one vector per TCK cycle
    // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
    step = 0;
    result_bit = 0;
    start_time = 0.0;
    read_time = 0.0;
    step_begin();
    for (int vector = 0; vector < TAP_VECTORS; vector++) begin
      word = TAP_VECTOR[vector];
      if (int'(word[15:8]) != step) begin
        step_end(step);
        step = int'(word[15:8]);
        step_begin();
      end
      expected = word[2];
      if (fault >= 0 && word[4]) begin
        expected = result[result_bit];
        result_bit++;
      end
      @(negedge tck);
      tap_tms = word[0];
      tap_tdi = word[1];
      @(posedge tck);
      tdo = tap_tdo;
      if (word[3] && tdo !== expected) begin
        differing++;
        if (first_difference < 0) begin
          first_difference = cycle_count;
        end
      end
      if (word[5] && shift_count < 32) begin
        shifted[shift_count] = tdo;
        shifted_expected[shift_count] = expected;
        shift_count++;
      end
      if (step == TAP_START_STEP) begin
        start_time = $realtime;
      end
      if (step == TAP_RESULT_STEP && read_time == 0.0) begin
        read_time = $realtime;
        status = '0;
      end
      if (step == TAP_RESULT_STEP && word[5]) begin
        status[shift_count - 1] = tdo;
      end
      cycle_count++;
    end
    step_end(step);

    $display("%s: BIST result 0x%03h (done %b pass %b fail %b macros %09b), captured %0.0f ns after the start",
             run_name, status, status[STATUS_DONE], status[STATUS_PASS], status[STATUS_FAIL],
             status[STATUS_MASK +: STATUS_MACROS], read_time + 2.0 * TCK_PERIOD - start_time);

    if (error_count == 0) begin
      $display("NETLIST BIST PASS: %s", run_name);
      $finish(0);
    end else begin
      $display("NETLIST BIST FAIL: %s", run_name);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin : watchdog
    #(200000.0);
    $display("ERROR %s: watchdog at %0.0f ns", run_name, $realtime);
    $display("NETLIST BIST FAIL: %s", run_name);
    $fatal(1);
  end

endmodule

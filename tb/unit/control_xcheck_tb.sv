// Four-state run of the control units wired as in the block. After every
// reset has been applied at its minimum length no output may be unknown,
// also through a BIST run started from the TAP.
`timescale 1ps/1ps

module control_xcheck_tb;

  localparam int CLK_PERIOD = 888;
  localparam int PCLK_PERIOD = 10000;
  localparam int TCK_PERIOD = 40000;

  integer errors = 0;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;
  reg trst_n = 1'b1;
  reg tap_tms = 1'b1;
  reg tap_tdi = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;
  always #(TCK_PERIOD / 2) tck = !tck;

  // Resets
  wire core_rst_n;
  wire prst_n;
  wire apb_alive;

  reset_sync core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  reset_sync apb_reset (.clk(pclk), .rst_n_in(presetn), .test_mode(1'b0), .rst_n_out(prst_n));

  // Registers and crossings
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [6:0]  cfg_word;
  wire [31:0] status_word;
  wire [6:0]  cfg_core;
  wire        cfg_valid;
  wire        status_valid;
  reg  [15:0] bands;

  apb_regs registers (
    .pclk(pclk), .prst_n(prst_n), .apb_paddr(12'h008), .apb_psel(1'b1), .apb_penable(1'b1), .apb_pwrite(1'b0),
    .apb_pwdata(32'd0), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .cfg_word(cfg_word), .status_word(status_word)
  );

  cdc_handshake #(.WIDTH(7), .KEEP_ON_SOURCE_RESET(1'b1)) config_crossing (
    .src_clk(pclk), .src_rst_n(prst_n), .src_data(cfg_word),
    .dst_clk(clk), .dst_rst_n(core_rst_n), .dst_data(cfg_core), .dst_valid(cfg_valid), .src_active(apb_alive)
  );

  always @(posedge clk) begin
    if (!core_rst_n) begin
      bands <= 16'd0;
    end else begin
      bands <= bands + 16'd1;
    end
  end

  cdc_handshake #(.WIDTH(32), .SETTLE_CYCLES(32)) status_crossing (
    .src_clk(clk), .src_rst_n(core_rst_n), .src_data({16'd0, bands}),
    .dst_clk(pclk), .dst_rst_n(prst_n), .dst_data(status_word), .dst_valid(status_valid), .src_active()
  );

  // Test access and BIST
  wire       tap_tdo;
  wire       bist_run;
  wire       hold_request;
  wire       bist_active;
  wire       bist_ce_row;
  wire       bist_ce_avg;
  wire       bist_we;
  wire [7:0] bist_addr;
  wire       bist_wdata;
  wire       bist_check;
  wire       bist_expect;
  wire       bist_clear;
  wire       bist_done;
  wire       bist_pass;
  wire       bist_fail;
  wire [8:0] bist_fail_mask;

  tap_controller tap (
    .tck(tck), .trst_n(trst_n), .tap_tms(tap_tms), .tap_tdi(tap_tdi), .tap_tdo(tap_tdo), .bist_run(bist_run),
    .bist_done(bist_done), .bist_pass(bist_pass), .bist_fail(bist_fail), .bist_fail_mask(bist_fail_mask)
  );

  mbist_controller bist (
    .clk(clk), .rst_n(core_rst_n), .test_enable(1'b0), .bist_run(bist_run), .core_idle(1'b1),
    .hold_request(hold_request), .bist_active(bist_active), .bist_ce_row(bist_ce_row), .bist_ce_avg(bist_ce_avg),
    .bist_we(bist_we), .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_check(bist_check),
    .bist_expect(bist_expect), .bist_error(9'd0), .bist_clear(bist_clear), .bist_done(bist_done),
    .bist_pass(bist_pass), .bist_fail(bist_fail), .bist_fail_mask(bist_fail_mask)
  );

  // Clock gate
  reg  gate_enable;
  wire gated_clk;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= !gate_enable;
    end
  end

  clock_gate gate (.clk_in(clk), .enable(gate_enable), .test_enable(1'b0), .clk_out(gated_clk));

  task check_known(input [255:0] label);
    begin
      if ((^{apb_prdata, apb_pready, apb_pslverr, cfg_word, cfg_core, cfg_valid, status_word, status_valid}) === 1'bx) begin
        $display("ERROR %0t ps: %0s: unknown register or crossing output", $time, label);
        errors = errors + 1;
      end
      if ((^{tap_tdo, bist_run}) === 1'bx) begin
        $display("ERROR %0t ps: %0s: unknown TAP output", $time, label);
        errors = errors + 1;
      end
      if ((^{hold_request, bist_active, bist_ce_row, bist_ce_avg, bist_we, bist_addr, bist_wdata, bist_check,
             bist_expect, bist_clear, bist_done, bist_pass, bist_fail, bist_fail_mask}) === 1'bx) begin
        $display("ERROR %0t ps: %0s: unknown BIST output", $time, label);
        errors = errors + 1;
      end
      if ((^{core_rst_n, prst_n, apb_alive, gated_clk}) === 1'bx) begin
        $display("ERROR %0t ps: %0s: unknown reset or gated clock", $time, label);
        errors = errors + 1;
      end
    end
  endtask

  task tap_clock(input tms, input tdi);
    begin
      @(negedge tck);
      tap_tms = tms;
      tap_tdi = tdi;
      @(posedge tck);
    end
  endtask

  integer checks = 0;

  initial begin
    // Every reset at its minimum length, asserted together
    #1000;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #10000;
    trst_n = 1'b1;
    #(4 * PCLK_PERIOD - 10000);
    presetn = 1'b1;
    #(16 * CLK_PERIOD);
    rst_n = 1'b1;
    #(20 * PCLK_PERIOD);
    check_known("after reset");
    if (!cfg_valid || (cfg_core !== 7'h74)) begin
      $display("ERROR: reset configuration %h (valid %b) has not crossed", cfg_core, cfg_valid);
      errors = errors + 1;
    end

    // BIST_CTRL, run bit set
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b1, 1'b1);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b1, 1'b1);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    #1;
    if (bist_run !== 1'b1) begin
      $display("ERROR: run bit not set through the TAP");
      errors = errors + 1;
    end
    repeat (4000) begin
      @(posedge clk);
      #1;
      check_known("during BIST");
      checks = checks + 1;
    end
    if (!bist_done || !bist_pass) begin
      $display("ERROR: BIST did not finish and pass (done %b, pass %b)", bist_done, bist_pass);
      errors = errors + 1;
    end

    // Each reset alone again
    rst_n = 1'b0;
    #(16 * CLK_PERIOD);
    rst_n = 1'b1;
    #(10 * PCLK_PERIOD);
    check_known("after rst_n alone");
    presetn = 1'b0;
    #(4 * PCLK_PERIOD);
    presetn = 1'b1;
    #(10 * PCLK_PERIOD);
    check_known("after presetn alone");

    $display("control_xcheck: %0d checks", checks + 3);
    if (errors == 0) begin
      $display("PASS control_xcheck");
    end else begin
      $display("FAIL control_xcheck: %0d errors", errors);
    end
    $finish;
  end

endmodule

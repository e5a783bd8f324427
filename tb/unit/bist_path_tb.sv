// BIST of the whole block through the TAP: clean memories pass, and a stuck
// read bit in each macro model in turn sets exactly its bit of the mask.
`timescale 1ps/1ps

module bist_path_tb;

  localparam int CLK_PERIOD = 888;
  localparam int PCLK_PERIOD = 10000;
  localparam int TCK_PERIOD = 40000;

  int errors = 0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;
  always #(TCK_PERIOD / 2) tck = !tck;

  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  beam_selector #(
    .LANES(2)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata('0),
    .s_axis_tuser('0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // The stream must be held off while BIST has the macros
  always @(posedge clk) begin
    if (dut.bist_active && s_axis_tready) begin
      fail("TREADY high while BIST has the macros");
    end
  end

  // TAP access
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    #1;
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic tdo;
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_clock((i == 3), instruction[i], tdo);
    end
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic scan_data(input int count, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < count; i++) begin
      tap_clock((i == count - 1), data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
  endtask

  // One run from the TAP: raise the run bit, poll the status until done
  logic [31:0] status;
  int          polls;

  task automatic run_bist(input logic [8:0] expected_mask, input string label);
    logic [31:0] unused;
    load_instruction(4'b1000);
    scan_data(1, 32'd0, unused);
    scan_data(1, 32'd1, unused);
    load_instruction(4'b1001);
    polls = 0;
    do begin
      repeat (20) begin
        @(posedge tck);
      end
      scan_data(12, 32'd0, status);
      polls++;
    end while (!status[0] && (polls < 40));
    if (!status[0]) begin
      fail({label, ": BIST did not finish"});
    end else if ((status[11:3] !== expected_mask) || (status[1] !== (expected_mask == '0)) || (status[2] !== (expected_mask != '0))) begin
      fail($sformatf("%s: status %b, expected mask %b", label, status[11:0], expected_mask));
    end
  endtask

  // A stuck bit on the read data of one macro model, at a fixed bit of each
  task automatic stick(input int macro);
    case (macro)
      0: force dut.store.g_row[0].sram.macro.rd_out[5] = 1'b0;
      1: force dut.store.g_row[1].sram.macro.rd_out[47] = 1'b1;
      2: force dut.store.g_row[2].sram.macro.rd_out[101] = 1'b0;
      3: force dut.store.g_row[3].sram.macro.rd_out[160] = 1'b1;
      4: force dut.store.g_row[4].sram.macro.rd_out[203] = 1'b0;
      5: force dut.store.g_row[5].sram.macro.rd_out[239] = 1'b1;
      6: force dut.averager.g_sram[0].memory.macro.rd_out[0] = 1'b0;
      7: force dut.averager.g_sram[1].memory.macro.rd_out[64] = 1'b1;
      default: force dut.averager.g_sram[2].memory.macro.rd_out[124] = 1'b0;
    endcase
  endtask

  task automatic unstick(input int macro);
    case (macro)
      0: release dut.store.g_row[0].sram.macro.rd_out[5];
      1: release dut.store.g_row[1].sram.macro.rd_out[47];
      2: release dut.store.g_row[2].sram.macro.rd_out[101];
      3: release dut.store.g_row[3].sram.macro.rd_out[160];
      4: release dut.store.g_row[4].sram.macro.rd_out[203];
      5: release dut.store.g_row[5].sram.macro.rd_out[239];
      6: release dut.averager.g_sram[0].memory.macro.rd_out[0];
      7: release dut.averager.g_sram[1].memory.macro.rd_out[64];
      default: release dut.averager.g_sram[2].memory.macro.rd_out[124];
    endcase
  endtask

  realtime started;

  initial begin
    #1000;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(20 * CLK_PERIOD);
    trst_n = 1'b1;
    #(4 * PCLK_PERIOD);
    presetn = 1'b1;
    rst_n = 1'b1;
    #(20 * PCLK_PERIOD);

    started = $realtime;
    run_bist(9'd0, "clean memories");
    $display("bist_path: clean run read back after %0d polls, %0.1f us", polls, ($realtime - started) / 1.0e6);

    for (int macro = 0; macro < 9; macro++) begin
      stick(macro);
      run_bist(9'(1 << macro), $sformatf("macro %0d with a stuck bit", macro));
      unstick(macro);
    end

    // trst_n after a finished run neither restarts BIST nor loses the status
    trst_n = 1'b0;
    #(TCK_PERIOD / 4);
    trst_n = 1'b1;
    repeat (200) begin
      @(posedge clk);
    end
    if (dut.hold_request || !dut.bist_done) begin
      fail("trst_n after a run restarted BIST or cleared its status");
    end
    load_instruction(4'b1001);
    scan_data(12, 32'd0, status);
    if (status[11:0] !== {9'b1_0000_0000, 1'b1, 1'b0, 1'b1}) begin
      fail($sformatf("status after trst_n %b", status[11:0]));
    end

    if (errors == 0) begin
      $display("PASS bist_path");
    end else begin
      $display("FAIL bist_path: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Wrapper of one fakeram_256x128 with registered inputs, a read register and the BIST compare.
// A request in cycle t is registered at the end of t, performed by the macro at the end
// of t+1, and its read data is in the read register from t+3 until the next read.
module average_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_error
);
  // Mission or BIST request
  logic         request_ce;
  logic         request_we;
  logic [7:0]   request_addr;
  logic [127:0] request_wdata;

  assign request_ce = bist_active ? bist_ce : ce;
  assign request_we = bist_active ? bist_we : we;
  assign request_addr = bist_active ? bist_addr : addr;
  assign request_wdata = bist_active ? {128{bist_wdata}} : wdata;

  // Macro input registers
  logic         ce_q;
  logic         read_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q <= request_ce;
      read_q <= ce_q && !we_q;
    end
  end

  clock_gate request_gate (
    .clk_in      (clk),
    .enable      (request_ce),
    .test_enable (test_enable),
    .clk_out     (request_clk)
  );

  always_ff @(posedge request_clk) begin
    we_q <= request_we;
    addr_q <= request_addr;
    wdata_q <= request_wdata;
  end

  // Macro
  logic         macro_clk;
  logic [127:0] macro_rdata;

  clock_gate macro_gate (
    .clk_in      (clk),
    .enable      (ce_q),
    .test_enable (test_enable),
    .clk_out     (macro_clk)
  );

  fakeram_256x128 macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (ce_q)
  );

  // Read register
  logic [127:0] rdata_q;
  logic         read_clk;

  clock_gate read_gate (
    .clk_in      (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

  // BIST compare
  // The check is aligned with the read register, the word is reduced to eight
  // group flags in one cycle and to the error flag in the next.
  logic [2:0] check_q;
  logic [2:0] expect_q;
  logic       check_compare_q;
  logic [7:0] group_error_q;
  logic       bist_error_q;
  logic [127:0] mismatch;

  assign mismatch = rdata_q ^ {128{expect_q[2]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= '0;
      expect_q <= '0;
      check_compare_q <= 1'b0;
      bist_error_q <= 1'b0;
    end else begin
      check_q <= {check_q[1:0], bist_active && bist_ce && !bist_we && bist_check};
      expect_q <= {expect_q[1:0], bist_expect};
      check_compare_q <= check_q[2];
      bist_error_q <= check_compare_q && |group_error_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      group_error_q[group] <= |mismatch[16*group +: 16];
    end
  end

  assign bist_error = bist_error_q;
endmodule

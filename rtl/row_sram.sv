// Wrapper of one fakeram7_64x256 holding one antenna row of every snapshot slot.
// A row on the write bus is kept in the deferred write register, whose data half also
// drives the macro's data pins, and is written in the first cycle in which no read is
// requested. A read or BIST request in cycle t is registered at the end of t, performed
// by the macro at the end of t+1 and held in the read register from t+3.
module row_sram #(
  parameter bit TAGGED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic [5:0]   write_addr,
  input  logic [239:0] write_data,
  input  logic [13:0]  write_tag,
  output logic         write_done,
  input  logic         read_valid,
  input  logic [5:0]   read_addr,
  output logic [239:0] read_data,
  output logic [13:0]  read_tag,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_error,
  output logic         idle
);
  // Word bits kept in the wrapper registers, the rest are zero in mission mode
  localparam int HELD = TAGGED ? 254 : 240;
  localparam int GROUPS = (HELD + 15) / 16;
  localparam int PADDED = 16 * GROUPS;

  // Mission request
  logic       mission_write;
  logic [5:0] mission_addr;
  logic [5:0] pending_addr_q;
  logic       pending_q;

  assign mission_write = write_valid || pending_q;
  assign mission_addr = read_valid ? read_addr : (pending_q ? pending_addr_q : write_addr);

  // Mission or BIST selection
  logic            request_ce;
  logic            request_we;
  logic [5:0]      request_addr;
  logic            word_load;
  logic [HELD-1:0] word_d;
  logic [HELD-1:0] mission_word;

  if (TAGGED) begin : g_tagged_word
    assign mission_word = {write_tag, write_data};
  end else begin : g_plain_word
    assign mission_word = write_data;
  end

  assign request_ce = bist_active ? bist_ce : (read_valid || mission_write);
  assign request_we = bist_active ? bist_we : !read_valid;
  assign request_addr = bist_active ? bist_addr[5:0] : mission_addr;
  assign word_load = bist_active ? (bist_ce && bist_we) : write_valid;
  assign word_d = bist_active ? {HELD{bist_wdata}} : mission_word;

  // Deferred write
  // The data register is loaded only from the write bus and is not moved again, so a
  // write that waits behind a read needs the next row of this macro to come at least
  // two cycles later. The store and the ingest never send them closer.
  logic            word_clk;
  logic [HELD-1:0] word_q;
  logic            fill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= read_valid && mission_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      pending_addr_q <= write_addr;
    end
  end

  clock_gate word_gate (
    .clk_in      (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .clk_out     (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= word_d;
    fill_q <= bist_active && bist_wdata;
  end

  // Macro input registers
  logic       ce_q;
  logic       we_q;
  logic       mission_write_q;
  logic       read_q;
  logic [5:0] addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      mission_write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q <= request_ce;
      we_q <= request_we;
      mission_write_q <= !bist_active && mission_write && !read_valid;
      read_q <= ce_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= request_addr;
  end

  // Macro
  logic         macro_clk;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;

  assign macro_wdata = {{(256 - HELD){fill_q}}, word_q};

  clock_gate macro_gate (
    .clk_in      (clk),
    .enable      (ce_q),
    .test_enable (test_enable),
    .clk_out     (macro_clk)
  );

  fakeram7_64x256 macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (ce_q)
  );

  // Read register
  logic            read_clk;
  logic [HELD-1:0] read_word_q;

  clock_gate read_gate (
    .clk_in      (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word_q <= macro_rdata[HELD-1:0];
  end

  assign read_data = read_word_q[239:0];

  if (TAGGED) begin : g_tag
    assign read_tag = read_word_q[253:240];
  end else begin : g_no_tag
    assign read_tag = '0;
  end

  // BIST compare
  // A checked read in cycle t reaches the read register in t+3. The bits above HELD
  // are compared at the macro pins in t+2, the word is reduced to group flags in t+3
  // and the flags to bist_error, which is high in cycle t+5.
  logic [2:0]      check_q;
  logic [2:0]      expect_q;
  logic            compare_q;
  logic            upper_error_q;
  logic [GROUPS:0] group_error_q;
  logic            bist_error_q;
  logic [PADDED-1:0] mismatch;

  assign mismatch = PADDED'(read_word_q ^ {HELD{expect_q[2]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= '0;
      compare_q <= 1'b0;
      bist_error_q <= 1'b0;
    end else begin
      check_q <= {check_q[1:0], bist_active && bist_ce && !bist_we && bist_check};
      compare_q <= check_q[2];
      bist_error_q <= compare_q && |group_error_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= {expect_q[1:0], bist_expect};
    upper_error_q <= |(macro_rdata[255:HELD] ^ {(256 - HELD){expect_q[1]}});
    for (int group = 0; group < GROUPS; group++) begin
      group_error_q[group] <= |mismatch[16*group +: 16];
    end
    group_error_q[GROUPS] <= upper_error_q;
  end

  assign bist_error = bist_error_q;
  assign write_done = mission_write_q;
  assign idle = !pending_q && !ce_q && !read_q;
endmodule

// Unit bench of the behavioural macro models against a reference array
module fakeram_models_tb #(
  parameter int SEED = 1
);
  logic clk = 1'b0;

  always #5 clk = !clk;

  // Random traffic, the same for both macros
  logic [7:0]   addr;
  logic         we;
  logic         ce;
  logic [255:0] wdata;
  logic [255:0] row_rdata;
  logic [127:0] average_rdata;

  fakeram7_64x256 row_macro (
    .rd_out  (row_rdata),
    .addr_in (addr[5:0]),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 average_macro (
    .rd_out  (average_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Reference contents and expected outputs
  logic [255:0] row_words [64];
  logic [127:0] average_words [256];
  logic [255:0] row_expect;
  logic [127:0] average_expect;
  bit           known = 1'b0;
  int           errors = 0;
  int           reads = 0;
  int           holds = 0;

  task automatic drive();
    ce = $urandom_range(3) != 0;
    we = 1'($urandom_range(1));
    addr = 8'($urandom);
    for (int word = 0; word < 8; word++) begin
      wdata[32*word +: 32] = $urandom;
    end
  endtask

  initial begin
    int unused_seed;
    unused_seed = $urandom(SEED);
    ce = 1'b1;
    we = 1'b1;
    // Fill both macros first
    for (int index = 0; index < 256; index++) begin
      addr = 8'(index);
      for (int word = 0; word < 8; word++) begin
        wdata[32*word +: 32] = $urandom;
      end
      row_words[index % 64] = wdata;
      average_words[index] = wdata[127:0];
      @(posedge clk);
      #1;
    end
    for (int cycle = 0; cycle < 20000; cycle++) begin
      drive();
      @(posedge clk);
      #1;
      if (ce && !we) begin
        row_expect = row_words[addr[5:0]];
        average_expect = average_words[addr];
        known = 1'b1;
        reads++;
      end else begin
        holds++;
      end
      if (ce && we) begin
        row_words[addr[5:0]] = wdata;
        average_words[addr] = wdata[127:0];
      end
      if (known && (row_rdata != row_expect || average_rdata != average_expect)) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: ce %0d we %0d addr %0d read %h / %h", cycle, ce, we, addr, row_rdata[31:0],
                   average_rdata[31:0]);
        end
      end
    end
    $display("totals: %0d reads, %0d cycles without a read", reads, holds);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end
endmodule

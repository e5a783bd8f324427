// Testbench of apb_regs behind its reset synchronizer, against a register model
`timescale 1ps/1ps

module apb_regs_tb;

  localparam int PCLK_PERIOD = 10000;
  localparam logic [31:0] ID_VALUE = 32'h4253_0100;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0704;

  int errors = 0;
  int max_errors = 30;

  initial void'($value$plusargs("max_errors=%d", max_errors));

  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        prst_n;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [6:0]  cfg_word;
  logic [31:0] status_word = '0;

  always #(PCLK_PERIOD / 2) pclk = !pclk;

  reset_sync apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(1'b0),
    .rst_n_out(prst_n)
  );

  apb_regs dut (
    .pclk(pclk),
    .prst_n(prst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_word(cfg_word),
    .status_word(status_word)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // Register model
  logic [31:0] model_config = CONFIG_RESET;

  function automatic bit address_valid(input logic [11:0] address, input logic write);
    return (address == 12'h004) || (!write && ((address == 12'h000) || (address == 12'h008)));
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address)
      12'h000: return ID_VALUE;
      12'h004: return model_config;
      12'h008: return status_word;
      default: return '0;
    endcase
  endfunction

  // Status changes between accesses, like the copy from the core
  always @(negedge pclk) begin
    if ($urandom_range(3) == 0) begin
      status_word = $urandom();
    end
  end

  // Outside a read access PRDATA is zero, and PSLVERR is low outside an access;
  // CONFIG drives cfg_word at all times; PREADY follows the synchronized reset.
  always @(posedge pclk) begin
    if (!(apb_psel && apb_penable && !apb_pwrite) && (apb_prdata !== '0)) begin
      fail("PRDATA not zero outside a read access");
    end
    if (!(apb_psel && apb_penable) && (apb_pslverr !== 1'b0)) begin
      fail("PSLVERR outside an access");
    end
    if (apb_pready !== prst_n) begin
      fail("PREADY is not the synchronized reset");
    end
    #1;
    if (prst_n && (cfg_word !== {model_config[10:8], model_config[3:0]})) begin
      fail($sformatf("cfg_word %h, CONFIG %h", cfg_word, model_config));
    end
  end

  // One transfer, driven after the rising edge as a synchronous requester does.
  // The access phase must complete at its first edge once out of reset.
  int transfers = 0;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, input bit check);
    logic [31:0] expected;
    logic        error_expected;
    int          waits;
    #1000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready) begin
      waits++;
      @(posedge pclk);
    end
    error_expected = !address_valid(address, write);
    expected = (write || error_expected) ? '0 : model_read(address);
    if (check) begin
      transfers++;
      if (waits != 0) begin
        fail($sformatf("%0d wait states", waits));
      end
      if (apb_pslverr !== error_expected) begin
        fail($sformatf("%s %h: PSLVERR %b", write ? "write" : "read", address, apb_pslverr));
      end
      if (apb_prdata !== expected) begin
        fail($sformatf("read %h: PRDATA %h, expected %h", address, apb_prdata, expected));
      end
    end
    if (write && !error_expected) begin
      model_config = data & 32'h0000_070F;
    end
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge pclk);
    end
  endtask

  logic [11:0] address;

  initial begin
    idle(5);
    if (apb_pready !== 1'b0) begin
      fail("PREADY high in reset");
    end

    // The first access starts in the first cycle after presetn rises
    @(posedge pclk);
    #1000;
    presetn = 1'b1;
    @(posedge pclk);
    transfer(1'b0, 12'h004, '0, 1'b1);
    transfer(1'b0, 12'h000, '0, 1'b1);
    transfer(1'b0, 12'h008, '0, 1'b1);

    // CONFIG keeps only its fields
    transfer(1'b1, 12'h004, 32'hFFFF_FFFF, 1'b1);
    transfer(1'b0, 12'h004, '0, 1'b1);
    transfer(1'b1, 12'h004, 32'h0000_0000, 1'b1);
    transfer(1'b0, 12'h004, '0, 1'b1);

    // Writes to read-only registers and accesses to other or unaligned addresses
    transfer(1'b1, 12'h004, 32'h0000_0305, 1'b1);
    transfer(1'b1, 12'h000, 32'hFFFF_FFFF, 1'b1);
    transfer(1'b1, 12'h008, 32'hFFFF_FFFF, 1'b1);
    for (int offset = 1; offset < 16; offset++) begin
      if ((offset != 4) && (offset != 8)) begin
        transfer(1'b0, 12'(offset), '0, 1'b1);
        transfer(1'b1, 12'(offset), 32'h0000_0102, 1'b1);
      end
    end
    transfer(1'b0, 12'hFFC, '0, 1'b1);
    transfer(1'b1, 12'h804, 32'h0000_0102, 1'b1);
    transfer(1'b0, 12'h004, '0, 1'b1);

    // presetn returns CONFIG to its reset value, and the first access after it is served
    transfer(1'b1, 12'h004, 32'h0000_0201, 1'b1);
    #3333;
    presetn = 1'b0;
    #1;
    if (apb_pready !== 1'b0) begin
      fail("PREADY did not fall at once with presetn");
    end
    model_config = CONFIG_RESET;
    idle(4);
    @(posedge pclk);
    #1000;
    presetn = 1'b1;
    @(posedge pclk);
    transfer(1'b1, 12'h004, 32'h0000_0603, 1'b1);
    transfer(1'b0, 12'h004, '0, 1'b1);

    // Random traffic, back to back and with gaps
    for (int i = 0; i < 4000; i++) begin
      case ($urandom_range(7))
        0: address = 12'($urandom());
        1: address = 12'($urandom_range(15));
        2, 3: address = 12'h004;
        4: address = 12'h000;
        default: address = 12'h008;
      endcase
      transfer($urandom_range(1), address, $urandom(), 1'b1);
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(3));
      end
    end

    $display("apb_regs: %0d transfers checked", transfers);
    if (errors == 0) begin
      $display("PASS apb_regs");
    end else begin
      $display("FAIL apb_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule

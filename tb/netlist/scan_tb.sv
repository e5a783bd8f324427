// Scan shift through every chain of the gate-level netlist
module netlist_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;
  localparam int CYCLE_LIMIT = 16384;
  localparam int MIN_COMPARED = 64;
  localparam int SNAPSHOTS = 32;
  localparam real HALF_PERIOD = 5.0;
  localparam real SAMPLE_LEAD = 1.0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [6:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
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

  // Flop outputs named in the chain-order file
  `include "scan_flops.svh"

  // Chains from the chain-order file: bit 31 inverting, bits 30:0 flops
  logic [31:0] chain_words [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];

  logic [CHAINS-1:0] driven [CYCLE_LIMIT];
  logic [CHAINS-1:0] seen [CYCLE_LIMIT];

  // Flops: bit 31 inverted from scan_in, bits 23:16 chain, bits 15:0 position
  logic [31:0] flop_words [FLOPS];
  logic [FLOPS-1:0] state_n [SNAPSHOTS];
  int flop_errors [CHAINS];
  int flop_unknown [CHAINS];
  int first_flop_error [CHAINS];
  int cycles = 0;
  int error_count = 0;

  function automatic void abort_run(string message);
    $display("ERROR %s", message);
    $display("NETLIST SCAN FAIL");
    $fatal(1);
  endfunction

  // Random words (xorshift), one bit per chain
  int unsigned random_state = 32'h1F3D_5B79;

  function automatic logic [CHAINS-1:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[CHAINS-1:0];
  endfunction

  // The delay in flops at which a chain's output repeats its input, packed like the
  // chain words, or zero
  function automatic logic [31:0] seen_chain(int chain);
    logic [31:0] found;
    bit match;
    int delay;
    int step;
    found = '0;
    delay = 0;
    while (found == 0 && delay + MIN_COMPARED <= cycles) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        match = 1'b1;
        step = delay;
        while (match && step < cycles) begin
          if (seen[step][chain] !== (driven[step - delay][chain] ^ polarity[0])) begin
            match = 1'b0;
          end
          step++;
        end
        if (match && found == 0) begin
          found = {polarity[0], 31'(delay + 1)};
        end
      end
      delay++;
    end
    return found;
  endfunction

  function automatic string polarity_name(bit value);
    return value ? "inverting" : "non-inverting";
  endfunction

  initial begin : main
    string chain_file;
    string flop_file;
    int chain_of;
    int position;
    int cycle;
    int longest;
    int unknown;
    int mismatch;
    int first_mismatch;
    logic [31:0] found_word;
    int found;
    bit found_inverting;
    logic expected;
    logic value;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      abort_run("no +chains=<file> given");
    end
    if (!$value$plusargs("flops=%s", flop_file)) begin
      abort_run("no +flops=<file> given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_words[chain] = 'x;
    end
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((^chain_words[chain]) === 1'bx || chain_words[chain][30:0] == 0) begin
        abort_run($sformatf("%s gives no length for chain %0d", chain_file, chain));
      end
      length[chain] = int'(chain_words[chain][30:0]);
      inverting[chain] = chain_words[chain][31];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > CYCLE_LIMIT) begin
      abort_run($sformatf("longest chain %0d flops exceeds the bench limit", longest));
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      flop_words[flop] = 'x;
    end
    $readmemh(flop_file, flop_words);
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ((^flop_words[flop]) === 1'bx || int'(flop_words[flop][23:16]) >= CHAINS
          || int'(flop_words[flop][15:0]) >= length[flop_words[flop][23:16]]) begin
        abort_run($sformatf("%s gives no chain position for flop %0d", flop_file, flop));
      end
    end

    // Shift mode, TAP held in reset
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(HALF_PERIOD);

    // Inputs change on the falling edge, outputs are sampled just before it
    for (cycle = 0; cycle < cycles; cycle++) begin
      driven[cycle] = random_word();
      scan_in = driven[cycle];
      #(HALF_PERIOD);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD - SAMPLE_LEAD);
      seen[cycle] = scan_out;
      if (cycle >= cycles - SNAPSHOTS) begin
        state_n[cycle - cycles + SNAPSHOTS] = flop_state_n;
      end
      #(SAMPLE_LEAD);
      clk = 1'b0;
      pclk = 1'b0;
    end
    $display("%0d shift cycles at 100 MHz, %0d past the longest chain", cycles, MARGIN);

    // Flop at position p holds the bit driven p cycles before, and QN gives its inverse
    for (int chain = 0; chain < CHAINS; chain++) begin
      flop_errors[chain] = 0;
      flop_unknown[chain] = 0;
      first_flop_error[chain] = -1;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      chain_of = int'(flop_words[flop][23:16]);
      position = int'(flop_words[flop][15:0]);
      for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
        cycle = cycles - SNAPSHOTS + snapshot;
        expected = !(driven[cycle - position][chain_of] ^ flop_words[flop][31]);
        value = state_n[snapshot][flop];
        if (value !== 1'b0 && value !== 1'b1) begin
          flop_unknown[chain_of]++;
        end
        if (value !== expected) begin
          if (first_flop_error[chain_of] < 0 || position < first_flop_error[chain_of]) begin
            first_flop_error[chain_of] = position;
          end
          flop_errors[chain_of]++;
          break;
        end
      end
    end

    // After L edges scan_out repeats scan_in, inverted for an odd count of QN outputs
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      mismatch = 0;
      first_mismatch = -1;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        expected = driven[cycle - length[chain] + 1][chain] ^ inverting[chain];
        value = seen[cycle][chain];
        if (value !== 1'b0 && value !== 1'b1) begin
          unknown++;
        end else if (value !== expected) begin
          mismatch++;
        end
        if (value !== expected && first_mismatch < 0) begin
          first_mismatch = cycle;
        end
      end
      found_word = seen_chain(chain);
      found = int'(found_word[30:0]);
      found_inverting = found_word[31];

      if (found > 0) begin
        $display("chain %2d: file %0d flops %s, seen %0d flops %s, %0d bits compared, %0d flops in place",
                 chain, length[chain], polarity_name(inverting[chain]), found, polarity_name(found_inverting),
                 cycles - length[chain] + 1, length[chain] - flop_errors[chain]);
      end else begin
        $display("chain %2d: file %0d flops %s, seen no delay at which scan_out[%0d] repeats scan_in[%0d]",
                 chain, length[chain], polarity_name(inverting[chain]), chain, chain);
      end
      if (unknown > 0) begin
        $display("ERROR chain %0d: scan_out[%0d] unknown in %0d of %0d cycles after the chain has filled",
                 chain, chain, unknown, cycles - length[chain] + 1);
      end
      if (mismatch > 0) begin
        $display("ERROR chain %0d: scan_out[%0d] differs from the expected bit in %0d cycles, first at cycle %0d",
                 chain, chain, mismatch, first_mismatch);
      end
      if (found == 0) begin
        $display("ERROR chain %0d: no length seen", chain);
      end else if (found != length[chain]) begin
        $display("ERROR chain %0d: length seen %0d, file %0d", chain, found, length[chain]);
      end else if (found_inverting != inverting[chain]) begin
        $display("ERROR chain %0d: polarity seen %s, file %s",
                 chain, polarity_name(found_inverting), polarity_name(inverting[chain]));
      end
      if (flop_errors[chain] > 0) begin
        $display("ERROR chain %0d: %0d flops hold other bits than their file position gives (%0d of them unknown), first at position %0d",
                 chain, flop_errors[chain], flop_unknown[chain], first_flop_error[chain]);
      end
      if (unknown > 0 || mismatch > 0 || found != length[chain] || found_inverting != inverting[chain]
          || flop_errors[chain] > 0) begin
        error_count++;
      end
    end

    if (error_count == 0) begin
      $display("NETLIST SCAN PASS: %0d chains", CHAINS);
      $finish(0);
    end else begin
      $display("NETLIST SCAN FAIL: %0d of %0d chains", error_count, CHAINS);
      $fatal(1);
    end
  end

endmodule

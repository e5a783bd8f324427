// Testbench of cdc_handshake at both KEEP_ON_SOURCE_RESET settings, with random clock ratios and resets
`timescale 1ps/1ps

module cdc_handshake_tb;

  localparam int WIDTH = 32;
  localparam int PHASES = 4;
  localparam int OFFSETS = 4;

  int trials = 40;
  // Shortest resets, in periods of the other side's clock: a sender reset must last three
  // receiver periods when the crossing has no settle time, a receiver reset two sender
  // periods
  int sender_length_percent = 301;
  int receiver_length_percent = 201;
  int resets_per_trial = 60;
  int errors = 0;
  int max_errors = 30;

  initial void'($value$plusargs("max_errors=%d", max_errors));

  // Clocks with periods that change between trials
  int src_period = 10000;
  int dst_period = 889;
  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;

  initial begin
    forever begin
      #(src_period / 2) src_clk = 1'b1;
      #(src_period - src_period / 2) src_clk = 1'b0;
    end
  end

  initial begin
    #(137);
    forever begin
      #(dst_period / 2) dst_clk = 1'b1;
      #(dst_period - dst_period / 2) dst_clk = 1'b0;
    end
  end

  // Reset pins through their own synchronizers, as in the block
  logic src_pin_n = 1'b0;
  logic dst_pin_n = 1'b0;
  logic src_rst_n;
  logic dst_rst_n;

  reset_sync src_reset (
    .clk(src_clk),
    .rst_n_in(src_pin_n),
    .test_mode(1'b0),
    .rst_n_out(src_rst_n)
  );

  reset_sync dst_reset (
    .clk(dst_clk),
    .rst_n_in(dst_pin_n),
    .test_mode(1'b0),
    .rst_n_out(dst_rst_n)
  );

  logic [WIDTH-1:0] src_data = '0;
  logic [WIDTH-1:0] dst_data;
  logic             dst_valid;
  logic             src_active;
  logic [WIDTH-1:0] kept_data;
  logic             kept_valid;
  logic             kept_src_active;

  cdc_handshake #(
    .WIDTH(WIDTH)
  ) dut (
    .src_clk(src_clk),
    .src_rst_n(src_rst_n),
    .src_data(src_data),
    .dst_clk(dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_data(dst_data),
    .dst_valid(dst_valid),
    .src_active(src_active)
  );

  // Second copy that keeps its data through a reset of the sender alone. Both copies
  // see the same stimulus, so their handshakes run in step.
  cdc_handshake #(
    .WIDTH(WIDTH),
    .KEEP_ON_SOURCE_RESET(1'b1)
  ) keeper (
    .src_clk(src_clk),
    .src_rst_n(src_rst_n),
    .src_data(src_data),
    .dst_clk(dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_data(kept_data),
    .dst_valid(kept_valid),
    .src_active(kept_src_active)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR %0t ps: %s (src %0d ps, dst %0d ps)", $time, message, src_period, dst_period);
    end
  endtask

  // Every value put on src_data, with the times it was present
  int        index_of [logic [WIDTH-1:0]];
  realtime   present_from [$];
  realtime   present_until [$];
  int        current_index = 0;
  int        change_every = 1;
  realtime   data_since = 0;

  function automatic logic [WIDTH-1:0] fresh_value();
    logic [WIDTH-1:0] value;
    do begin
      value = WIDTH'($urandom());
    end while (index_of.exists(value));
    return value;
  endfunction

  initial begin
    src_data = fresh_value();
    index_of[src_data] = 0;
    present_from.push_back(0);
    present_until.push_back(1.0e30);
  end

  task automatic next_word();
    present_until[current_index] = $realtime;
    src_data = fresh_value();
    current_index++;
    index_of[src_data] = current_index;
    present_from.push_back($realtime);
    present_until.push_back(1.0e30);
    data_since = $realtime;
  endtask

  always @(negedge src_clk) begin
    if ($urandom_range(change_every - 1) == 0) begin
      next_word();
    end
  end

  // Reset history seen at the pins
  realtime reset_released = 0;
  realtime reset_asserted = 0;
  logic    any_pin_low;

  assign any_pin_low = !src_pin_n || !dst_pin_n;

  task automatic drive_pins(input logic src_level, input logic dst_level);
    if ((src_pin_n && dst_pin_n) && !(src_level && dst_level)) begin
      reset_asserted = $realtime;
    end
    if (!(src_pin_n && dst_pin_n) && (src_level && dst_level)) begin
      reset_released = $realtime;
    end
    src_pin_n = src_level;
    dst_pin_n = dst_level;
  endtask

  // Hold register changes, seen just after the sender's clock edges
  realtime          hold_changed = -1.0e30;
  logic [WIDTH-1:0] hold_previous;

  always @(posedge src_clk) begin
    #1;
    if (dut.hold !== hold_previous) begin
      hold_changed = $realtime - 1;
    end
    hold_previous = dut.hold;
  end

  // Captures: the hold register must be stable for a receiver period on both
  // sides of the capturing edge, and the word must be one that src_data held
  // after the last reset was released.
  int      captures = 0;
  int      delivered_index = -1;
  realtime captured_at = -1.0;
  real     worst_delivery = 0.0;
  logic [WIDTH-1:0] captured_value;

  int cut_short_captures = 0;

  always @(posedge dst_clk) begin
    if (dut.dst_link_n && dut.req_seen && !dut.ack) begin
      captures++;
      if (!src_rst_n) begin
        cut_short_captures++;
      end
      captured_at = $realtime;
      captured_value = dut.hold;
      if ($realtime - hold_changed < dst_period) begin
        fail($sformatf("hold changed %0.0f ps before a capture", $realtime - hold_changed));
      end
      if (!index_of.exists(captured_value)) begin
        fail($sformatf("captured %h, never on src_data", captured_value));
      end else begin
        if (index_of[captured_value] < delivered_index) begin
          fail($sformatf("captured word %0d after word %0d", index_of[captured_value], delivered_index));
        end
        if (present_until[index_of[captured_value]] < reset_released) begin
          fail($sformatf("captured word %0d (until %0.0f) from before the reset released at %0.0f", index_of[captured_value], present_until[index_of[captured_value]], reset_released));
        end
        if ((index_of[captured_value] != delivered_index) && (present_from[index_of[captured_value]] > reset_released)) begin
          if (($realtime - present_from[index_of[captured_value]]) / (src_period + dst_period) > worst_delivery) begin
            worst_delivery = ($realtime - present_from[index_of[captured_value]]) / (src_period + dst_period);
          end
        end
        delivered_index = index_of[captured_value];
      end
    end
  end

  // Checked at the next receiver edge. A reset in between drops the word, and
  // a later capturing edge would already fall in the reset.
  always @(posedge dst_clk) begin
    #1;
    if ((captured_at >= 0) && (captured_at < $realtime - 1)) begin
      if ((hold_changed >= captured_at) && (reset_asserted < captured_at)) begin
        fail("hold changed within a receiver period after a capture");
      end
      captured_at = -1.0;
    end
  end

  // Receiver view of the resets
  // The receiver's own reset acts at the next receiver edge, and the sender's through
  // src_active, two receiver edges after src_rst_n. A reset pin that moves exactly at a
  // receiver edge leaves that edge undecided, so it is skipped.
  realtime dst_edge = 0;
  realtime dst_reset_fell = -1.0;
  realtime src_reset_moved = -1.0;
  logic    src_level_at_edge;

  always @(posedge dst_clk) begin
    dst_edge = $realtime;
    src_level_at_edge = src_rst_n;
  end

  always @(negedge dst_rst_n) begin
    dst_reset_fell = $realtime;
  end

  always @(src_rst_n) begin
    src_reset_moved = $realtime;
  end

  // Two flops of the receiver clock, cleared at once by the receiver's reset
  logic    model_first = 1'b0;
  logic    model_active = 1'b0;
  bit      model_first_unsure = 1'b1;
  bit      model_active_unsure = 1'b1;
  realtime previous_check = 0;
  logic    reset_at_check = 1'b0;
  logic    active_at_check = 1'b0;
  logic [WIDTH-1:0] kept_expected = '0;
  int      kept_through_sender = 0;
  int      cleared_for_sender = 0;
  int      undecided_edges = 0;

  // Outputs: the plain copy is zero while not valid and the last captured word while
  // valid. The kept copy follows it while valid, holds its word through a sender reset
  // and is zero only after its own reset.
  always @(posedge dst_clk) begin
    realtime edge_time;
    bit own_reset;
    bit undecided;
    #2;
    edge_time = $realtime - 2;
    own_reset = !reset_at_check || ((dst_reset_fell >= previous_check) && (dst_reset_fell < edge_time));
    undecided = (dst_reset_fell == edge_time);

    // src_active against the model
    if (!reset_at_check || (dst_reset_fell >= previous_check) || !dst_rst_n) begin
      model_first = 1'b0;
      model_active = 1'b0;
      model_first_unsure = 1'b0;
      model_active_unsure = 1'b0;
    end else begin
      model_active = model_first;
      model_active_unsure = model_first_unsure;
      model_first = src_level_at_edge;
      model_first_unsure = (src_reset_moved == edge_time);
    end

    if ($realtime >= 10000) begin
      if (!model_active_unsure && (src_active !== model_active)) begin
        fail($sformatf("src_active %b, expected %b two receiver edges after src_rst_n", src_active, model_active));
      end
      if (kept_src_active !== src_active) begin
        fail("src_active differs between the two copies");
      end
      if (kept_valid !== dst_valid) begin
        fail("dst_valid differs between the two copies");
      end

      if (!dst_valid && (dst_data != '0)) begin
        fail("dst_data not zero while dst_valid is low");
      end
      if (dst_valid && (dst_data !== captured_value)) begin
        fail("dst_data is not the last captured word");
      end

      if (undecided) begin
        undecided_edges++;
        kept_expected = kept_data;
      end else if (own_reset) begin
        if (dst_valid || kept_valid) begin
          fail("dst_valid high after the receiver's own reset");
        end
        if (kept_data != '0) begin
          fail("kept dst_data not cleared by the receiver's own reset");
        end
        kept_expected = '0;
      end else if (!active_at_check) begin
        if (dst_valid || kept_valid) begin
          fail("dst_valid high after the receiver saw the sender's reset");
        end
        if (dst_data != '0) begin
          fail("dst_data not cleared at the receiver edge after src_active fell");
        end
        if (kept_data !== kept_expected) begin
          fail($sformatf("kept dst_data %h during a sender reset, expected %h", kept_data, kept_expected));
        end
        if (kept_expected != '0) begin
          kept_through_sender++;
        end
        if (dst_data == '0 && kept_expected != '0) begin
          cleared_for_sender++;
        end
      end else begin
        if (dst_valid) begin
          kept_expected = dst_data;
        end
        if (kept_data !== kept_expected) begin
          fail($sformatf("kept dst_data %h, expected %h", kept_data, kept_expected));
        end
      end
    end
    previous_check = $realtime;
    reset_at_check = dst_rst_n;
    active_at_check = src_active;
  end

  // Receiver outputs change only at receiver edges, and src_active also when the
  // receiver's own reset clears it
  always @(dst_data or dst_valid or kept_data or kept_valid) begin
    if (($realtime >= 10000) && ($realtime != dst_edge)) begin
      fail("receiver output changed between receiver edges");
    end
  end

  always @(src_active or kept_src_active) begin
    if (($realtime >= 10000) && ($realtime != dst_edge) && dst_rst_n) begin
      fail("src_active changed between receiver edges");
    end
  end

  // Liveness: with both sides out of reset and src_data steady, the receiver
  // must hold src_data within a bounded time.
  realtime settle_bound;

  always @(posedge dst_clk) begin
    settle_bound = 16.0 * (src_period + dst_period);
    if (!any_pin_low && ($realtime - reset_released > settle_bound) && ($realtime - data_since > settle_bound)) begin
      if (!dst_valid || (dst_data != src_data) || !kept_valid || (kept_data != src_data)) begin
        fail("src_data not delivered within the bound");
      end
    end
  end

  // Handshake phase of each side: {req, ack_seen} at the sender, {req_seen, ack} at the receiver
  function automatic int sender_phase();
    return 2 * int'(dut.req) + int'(dut.ack_seen);
  endfunction

  function automatic int receiver_phase();
    return 2 * int'(dut.req_seen) + int'(dut.ack);
  endfunction

  int coverage [2][PHASES][OFFSETS];

  task automatic wait_cycles(input int side, input int count);
    repeat (count) begin
      if (side == 0) begin
        @(posedge src_clk);
      end else begin
        @(posedge dst_clk);
      end
    end
  endtask

  // Reset one side (0 sender, 1 receiver, 2 both) once the handshake seen
  // from the first reset side has been in the given phase for offset cycles.
  // Phases that last one cycle fall back to their first cycle.
  task automatic reset_in_phase(input int side, input int phase, input int offset);
    int own;
    int other;
    int now;
    int previous;
    int run;
    int length;
    own = (side == 1) ? 1 : 0;
    other = 1 - own;
    previous = -1;
    run = 0;
    for (int waited = 0; waited < 4000; waited++) begin
      wait_cycles(own, 1);
      now = (own == 0) ? sender_phase() : receiver_phase();
      run = (now == previous) ? run + 1 : 0;
      previous = now;
      if ((now == phase) && ((run == offset) || ((waited > 1000) && (run == 0)))) begin
        break;
      end
    end
    coverage[own][now][(run < OFFSETS) ? run : OFFSETS - 1]++;
    #($urandom_range(((own == 0) ? src_period : dst_period) - 1));
    length = ((other == 0) ? src_period : dst_period) * (((side == 1) ? receiver_length_percent : sender_length_percent)
             + $urandom_range(200)) / 100;
    if (side == 0) begin
      drive_pins(1'b0, 1'b1);
      #(length);
      drive_pins(1'b1, 1'b1);
    end else if (side == 1) begin
      drive_pins(1'b1, 1'b0);
      #(length);
      drive_pins(1'b1, 1'b1);
    end else begin
      drive_pins(1'b0, 1'b1);
      #($urandom_range(length));
      drive_pins(1'b0, 1'b0);
      #(length);
      drive_pins(1'b1, 1'b0);
      #($urandom_range(length));
      drive_pins(1'b1, 1'b1);
    end
  endtask

  // Phases that wait for the other side and so last several cycles
  function automatic bit long_phase(input int side, input int phase);
    return (side == 0) ? ((phase == 2) || (phase == 1)) : ((phase == 3) || (phase == 0));
  endfunction

  // Sender reset alone with steady data. The plain copy clears at the receiver edge
  // after src_active falls, the kept copy holds the old word until the value put on
  // src_data during the reset has crossed, and goes straight from one to the other.
  task automatic sender_reset_with_steady_data();
    logic [WIDTH-1:0] old_word;
    logic [WIDTH-1:0] reset_value;
    int waited;
    change_every = 1 << 30;
    wait_cycles(0, 60);
    wait_cycles(1, 60);
    old_word = src_data;
    if (!dst_valid || (dst_data != old_word) || !kept_valid || (kept_data != old_word)) begin
      fail("steady word not delivered before the sender reset");
    end

    // Assert between two receiver edges, with a new word on src_data
    wait_cycles(1, 1);
    #($urandom_range(dst_period - 2, 1));
    next_word();
    reset_value = src_data;
    drive_pins(1'b0, 1'b1);
    wait_cycles(1, 1);
    #3;
    if (!src_active || !dst_valid || (dst_data != old_word)) begin
      fail("receiver took the sender reset before synchronizing it");
    end
    wait_cycles(1, 1);
    #3;
    if (src_active) begin
      fail("src_active still high two receiver edges after the sender reset");
    end
    wait_cycles(1, 1);
    #3;
    if (dst_valid || kept_valid) begin
      fail("dst_valid high one receiver edge after src_active fell");
    end
    if (dst_data != '0) begin
      fail("plain copy kept dst_data through a sender reset");
    end
    if (kept_data != old_word) begin
      fail($sformatf("kept copy lost its word in a sender reset: %h, expected %h", kept_data, old_word));
    end

    // Hold the reset well past the minimum, then wait for the new word
    #(2 * dst_period + 2 * src_period);
    drive_pins(1'b1, 1'b1);
    waited = 0;
    while (!kept_valid && (waited < 16 * (src_period + dst_period) / dst_period)) begin
      wait_cycles(1, 1);
      #3;
      if (!kept_valid && (kept_data != old_word)) begin
        fail($sformatf("kept copy changed to %h before the sender's word crossed", kept_data));
      end
      waited++;
    end
    if (!kept_valid || (kept_data != reset_value) || !dst_valid || (dst_data != reset_value)) begin
      fail($sformatf("after the sender reset: kept %h (valid %b), plain %h (valid %b), expected %h",
                     kept_data, kept_valid, dst_data, dst_valid, reset_value));
    end
  endtask

  int rounds_start;
  int round_captures;
  realtime round_time;
  real worst_round = 0.0;

  initial begin
    int ratio_choice;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("resets=%d", resets_per_trial));
    void'($value$plusargs("sender_length_percent=%d", sender_length_percent));
    void'($value$plusargs("receiver_length_percent=%d", receiver_length_percent));

    // Random start state, both resets together
    #(20000);
    drive_pins(1'b1, 1'b1);

    for (int trial = 0; trial < trials; trial++) begin
      // Clock ratios from 1:16 to 16:1 and a few equal ones
      ratio_choice = $urandom_range(9);
      src_period = 700 + $urandom_range(9300);
      if (ratio_choice == 0) begin
        dst_period = src_period;
      end else begin
        dst_period = int'(real'(src_period) * (2.0 ** ((real'($urandom_range(8000)) - 4000.0) / 1000.0)));
      end
      if (dst_period < 400) begin
        dst_period = 400;
      end
      change_every = 1 + $urandom_range(7);

      // Steady traffic, one transfer per round
      wait_cycles(0, 40);
      wait_cycles(1, 40);
      rounds_start = captures;
      round_time = $realtime;
      change_every = 1;
      wait_cycles(0, 200);
      wait_cycles(1, 200);
      round_captures = captures - rounds_start;
      if (round_captures == 0) begin
        fail("no transfer in steady traffic");
      end else if (($realtime - round_time) / round_captures / (src_period + dst_period) > worst_round) begin
        worst_round = ($realtime - round_time) / round_captures / (src_period + dst_period);
      end
      change_every = 1 + $urandom_range(7);

      // Resets of each side alone in every phase and cycle, and some together
      for (int r = 0; r < resets_per_trial; r++) begin
        reset_in_phase((r % 7 == 6) ? 2 : r % 2, $urandom_range(PHASES - 1), $urandom_range(OFFSETS + 1));
        wait_cycles($urandom_range(1), $urandom_range(3) == 0 ? 4 * $urandom_range(30) : $urandom_range(3));
      end
      // Steady data reaches the receiver
      change_every = 1 << 30;
      wait_cycles(0, 60);
      wait_cycles(1, 60);
      if (!dst_valid || (dst_data != src_data) || !kept_valid || (kept_data != src_data)) begin
        fail("steady src_data not delivered");
      end

      sender_reset_with_steady_data();
    end

    for (int side = 0; side < 2; side++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
          if ((coverage[side][phase][offset] == 0) && ((offset == 0) || long_phase(side, phase))) begin
            $display("ERROR reset of %s never placed in phase %0d, cycle %0d", side == 0 ? "sender" : "receiver", phase, offset);
            errors++;
          end
        end
      end
    end

    // The reset cases above must all have occurred
    if ((cut_short_captures == 0) || (kept_through_sender == 0) || (cleared_for_sender == 0)) begin
      $display("ERROR sender resets not covered: %0d captures inside a sender reset, %0d edges kept, %0d cleared",
               cut_short_captures, kept_through_sender, cleared_for_sender);
      errors++;
    end

    $display("cdc_handshake: %0d trials, %0d words, %0d captures", trials, current_index, captures);
    $display("  sender resets: %0d captures before the receiver saw them, %0d receiver edges with the word kept, %0d edges undecided",
             cut_short_captures, kept_through_sender, undecided_edges);
    for (int side = 0; side < 2; side++) begin
      $display("  %s resets by phase {00 01 10 11}, cycles 0 1 2 3+:", side == 0 ? "sender  " : "receiver");
      for (int phase = 0; phase < PHASES; phase++) begin
        $display("    phase %0d%0d: %0d %0d %0d %0d", phase / 2, phase % 2,
                 coverage[side][phase][0], coverage[side][phase][1], coverage[side][phase][2], coverage[side][phase][3]);
      end
    end
    $display("  in src + dst periods: longest average round %0.2f, latest first delivery of a word %0.2f", worst_round, worst_delivery);
    if (errors == 0) begin
      $display("PASS cdc_handshake");
    end else begin
      $display("FAIL cdc_handshake: %0d errors", errors);
    end
    $finish;
  end

endmodule

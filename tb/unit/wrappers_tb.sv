// Testbench of clock_gate with the cell model, sync_bit and reset_sync
`timescale 1ps/1ps

module wrappers_tb;

  localparam int PERIOD = 1000;

  int errors = 0;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // Clock gate: the enable is taken while the clock is low, the gated clock
  // is the clock itself or low, and test_enable opens it.
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated;
  logic open_at_rise;
  int   gated_edges = 0;
  int   clock_edges = 0;

  clock_gate gate (
    .clk_in(clk),
    .enable(enable),
    .test_enable(test_enable),
    .clk_out(gated)
  );

  // The cell's latch first opens in the first low phase
  always @(posedge clk) begin
    open_at_rise = enable || test_enable;
    clock_edges++;
    #1;
    if ((clock_edges > 1) && (gated !== open_at_rise)) begin
      fail($sformatf("gated clock %b after a rising edge, enable was %b", gated, open_at_rise));
    end
  end

  always @(posedge gated) begin
    gated_edges++;
    if (clk !== 1'b1) begin
      fail("gated clock rose while the clock was low");
    end
  end

  always @(negedge gated) begin
    if (clk !== 1'b0) begin
      fail("gated clock fell while the clock was high");
    end
  end

  // The enable and test enable change at any time but a clock edge, also while the clock is high
  always begin
    #($urandom_range(3 * PERIOD, 1));
    if ($time % (PERIOD / 2) == 0) begin
      #1;
    end
    if ($urandom_range(9) == 0) begin
      test_enable = !test_enable;
    end else begin
      enable = !enable;
    end
  end

  // sync_bit: the input two rising edges later
  logic d = 1'b0;
  logic q;
  logic [1:0] d_history = '0;
  int   sync_checks = 0;

  sync_bit sync (
    .clk(clk),
    .d(d),
    .q(q)
  );

  always @(posedge clk) begin
    d_history = {d_history[0], d};
    #1;
    if (sync_checks > 2 && (q !== d_history[1])) begin
      fail("sync_bit output is not its input two edges earlier");
    end
    sync_checks++;
  end

  always @(negedge clk) begin
    d = $urandom_range(1);
  end

  // reset_sync: asserts at once, releases on the second rising edge, and
  // passes its input straight through in test mode.
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;

  reset_sync reset (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

  int edges_after_release;

  initial begin
    repeat (3) begin
      @(posedge clk);
    end
    for (int trial = 0; trial < 200; trial++) begin
      #($urandom_range(PERIOD - 1, 1));
      rst_n_in = 1'b1;
      edges_after_release = 0;
      while (rst_n_out !== 1'b1) begin
        @(posedge clk);
        edges_after_release++;
        #1;
        if ((edges_after_release < 2) && (rst_n_out !== 1'b0)) begin
          fail("reset released before the second edge");
        end
        if (edges_after_release > 2) begin
          fail("reset not released on the second edge");
          break;
        end
      end
      #($urandom_range(4 * PERIOD, 1));
      rst_n_in = 1'b0;
      #1;
      if (rst_n_out !== 1'b0) begin
        fail("reset not asserted at once");
      end
    end

    // Test mode
    test_mode = 1'b1;
    for (int trial = 0; trial < 20; trial++) begin
      #($urandom_range(PERIOD, 1));
      rst_n_in = !rst_n_in;
      #1;
      if (rst_n_out !== rst_n_in) begin
        fail("test mode does not pass the reset pin");
      end
    end

    $display("wrappers: %0d clock edges, %0d gated edges, %0d synchronizer checks", clock_edges, gated_edges, sync_checks);
    if ((gated_edges == 0) || (gated_edges == clock_edges)) begin
      fail("clock gate never closed or never opened");
    end
    if (errors == 0) begin
      $display("PASS wrappers");
    end else begin
      $display("FAIL wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule

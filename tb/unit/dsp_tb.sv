// Unit bench of column_dft10, row_dft6 and beam_power against the reference model's vectors

// Drives one unit from its vector files and checks every output word, field by
// field, together with order, latency, sideband and idle. The sideband carries
// the vector index. A reset in the middle flushes the pipeline, and the flushed
// vectors are sent again afterwards.
module dsp_stream #(
  parameter string NAME = "unit",
  parameter string IN_FILE = "in.hex",
  parameter string OUT_FILE = "out.hex",
  parameter int COUNT_LINE = 0,
  parameter int IN_BITS = 240,
  parameter int OUT_BITS = 240,
  parameter int FIELD_BITS = 12,
  parameter int SIDE = 20,
  parameter int DEPTH = 1 << 16
) (
  input  logic clk,
  input  logic rst_n,
  input  int latency,
  input  int gap_percent,
  output logic in_valid,
  output logic [IN_BITS-1:0] in_data,
  output logic [SIDE-1:0] in_side,
  input  logic out_valid,
  input  logic [OUT_BITS-1:0] out_data,
  input  logic [SIDE-1:0] out_side,
  input  logic idle,
  output logic done,
  output int errors
);

  localparam int FIELDS = OUT_BITS / FIELD_BITS;

  logic [IN_BITS-1:0] stimulus [DEPTH];
  logic [OUT_BITS-1:0] expected [DEPTH];
  logic [31:0] counts [3];
  int issue_cycle [DEPTH];
  int count;
  int next_issue;
  int expected_next;
  int in_flight;
  int cycle;
  int word_mismatches;
  int field_mismatches;
  int order_errors;
  int latency_errors;
  int idle_errors;
  int resets_seen;
  string directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "%s: no +vectors=<directory>", NAME);
    end
    $readmemh({directory, "/counts.hex"}, counts);
    count = int'(counts[COUNT_LINE]);
    if (count < 1 || count > DEPTH) begin
      $fatal(1, "%s: vector count %0d outside 1 to %0d", NAME, count, DEPTH);
    end
    $readmemh({directory, "/", IN_FILE}, stimulus, 0, count - 1);
    $readmemh({directory, "/", OUT_FILE}, expected, 0, count - 1);
    next_issue = 0;
    expected_next = 0;
    in_flight = 0;
    cycle = 0;
    word_mismatches = 0;
    field_mismatches = 0;
    order_errors = 0;
    latency_errors = 0;
    idle_errors = 0;
    resets_seen = 0;
    in_valid = 1'b0;
    in_data = '0;
    in_side = '0;
  end

  assign done = expected_next == count;
  assign errors = word_mismatches + order_errors + latency_errors + idle_errors;

  function automatic logic [IN_BITS-1:0] noise();
    logic [255:0] word;
    for (int chunk = 0; chunk < 8; chunk++) begin
      word[32 * chunk +: 32] = $urandom();
    end
    return word[IN_BITS-1:0];
  endfunction

  task automatic check_output();
    int index;
    int wrong;
    index = int'(out_side);
    if (index != expected_next) begin
      order_errors++;
      if (order_errors <= 5) begin
        $display("%s: cycle %0d output index %0d, expected %0d", NAME, cycle, index, expected_next);
      end
      return;
    end
    if (cycle - issue_cycle[index] != latency) begin
      latency_errors++;
      if (latency_errors <= 5) begin
        $display("%s: vector %0d took %0d cycles, expected %0d", NAME, index, cycle - issue_cycle[index], latency);
      end
    end
    wrong = 0;
    for (int field = 0; field < FIELDS; field++) begin
      if (out_data[FIELD_BITS * field +: FIELD_BITS] !== expected[index][FIELD_BITS * field +: FIELD_BITS]) begin
        wrong++;
      end
    end
    if (wrong != 0 || out_data !== expected[index]) begin
      word_mismatches++;
      field_mismatches += wrong;
      if (word_mismatches <= 5) begin
        $display("%s: vector %0d input %h", NAME, index, stimulus[index]);
        $display("%s:   got      %h", NAME, out_data);
        $display("%s:   expected %h", NAME, expected[index]);
      end
    end
    expected_next++;
  endtask

  // Outputs are sampled and inputs driven on the falling edge, so the unit
  // registers them on the next rising edge.
  always @(negedge clk) begin
    logic reset_applied;
    reset_applied = 1'b0;
    cycle++;

    // idle
    if (idle !== (in_flight == 0)) begin
      idle_errors++;
      if (idle_errors <= 5) begin
        $display("%s: cycle %0d idle %b with %0d in flight", NAME, cycle, idle, in_flight);
      end
    end

    // outputs
    if (out_valid === 1'b1) begin
      check_output();
      in_flight--;
    end else if (out_valid !== 1'b0) begin
      order_errors++;
      $display("%s: cycle %0d out_valid unknown", NAME, cycle);
    end

    // inputs
    if (!rst_n) begin
      // valid during reset must be dropped
      in_valid = 1'b1;
      in_data = noise();
      in_side = '1;
      in_flight = 0;
      next_issue = expected_next;
      reset_applied = 1'b1;
    end else if (next_issue < count && $urandom_range(99) >= gap_percent) begin
      in_valid = 1'b1;
      in_data = stimulus[next_issue];
      in_side = SIDE'(next_issue);
      issue_cycle[next_issue] = cycle;
      next_issue++;
      in_flight++;
    end else begin
      in_valid = 1'b0;
      in_data = noise();
      in_side = SIDE'($urandom());
    end
    if (reset_applied) begin
      resets_seen++;
    end
  end

  task automatic report();
    $display("%s: %0d of %0d vectors checked, %0d word and %0d field mismatches, %0d order, %0d latency, %0d idle errors (latency %0d, %0d reset cycles)",
             NAME, expected_next, count, word_mismatches, field_mismatches, order_errors, latency_errors, idle_errors,
             latency, resets_seen);
  endtask

endmodule

module dsp_tb;

  logic clk;
  logic rst_n;
  int cycle;
  int gap_percent;
  int reset_cycle;

  localparam int TIMEOUT_CYCLES = 400000;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_cycle)) begin
      reset_cycle = 10000;
    end
  end

  // Reset for the first cycles and again for three cycles at reset_cycle.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !(cycle < 4 || (cycle >= reset_cycle && cycle < reset_cycle + 3));
  end

  initial begin
    cycle = 0;
    rst_n = 1'b0;
  end

  // column module
  logic column_in_valid;
  logic [239:0] column_in_data;
  logic [19:0] column_in_side;
  logic column_out_valid;
  logic [239:0] column_out_data;
  logic [19:0] column_out_side;
  logic column_idle;
  logic column_done;
  int column_errors;

  column_dft10 column (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .in_valid(column_in_valid),
    .in_data(column_in_data),
    .in_side(column_in_side),
    .out_valid(column_out_valid),
    .out_data(column_out_data),
    .out_side(column_out_side),
    .idle(column_idle)
  );

  dsp_stream #(
    .NAME("column_dft10"),
    .IN_FILE("column_in.hex"),
    .OUT_FILE("column_out.hex"),
    .COUNT_LINE(0),
    .IN_BITS(240),
    .OUT_BITS(240),
    .FIELD_BITS(12)
  ) column_stream (
    .clk(clk),
    .rst_n(rst_n),
    .latency(column.LATENCY),
    .gap_percent(gap_percent),
    .in_valid(column_in_valid),
    .in_data(column_in_data),
    .in_side(column_in_side),
    .out_valid(column_out_valid),
    .out_data(column_out_data),
    .out_side(column_out_side),
    .idle(column_idle),
    .done(column_done),
    .errors(column_errors)
  );

  // row module
  logic row_in_valid;
  logic [143:0] row_in_data;
  logic [19:0] row_in_side;
  logic row_out_valid;
  logic [191:0] row_out_data;
  logic [19:0] row_out_side;
  logic row_idle;
  logic row_done;
  int row_errors;

  row_dft6 row (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .in_valid(row_in_valid),
    .in_data(row_in_data),
    .in_side(row_in_side),
    .out_valid(row_out_valid),
    .out_data(row_out_data),
    .out_side(row_out_side),
    .idle(row_idle)
  );

  dsp_stream #(
    .NAME("row_dft6"),
    .IN_FILE("row_in.hex"),
    .OUT_FILE("row_out.hex"),
    .COUNT_LINE(1),
    .IN_BITS(144),
    .OUT_BITS(192),
    .FIELD_BITS(16)
  ) row_stream (
    .clk(clk),
    .rst_n(rst_n),
    .latency(row.LATENCY),
    .gap_percent(gap_percent),
    .in_valid(row_in_valid),
    .in_data(row_in_data),
    .in_side(row_in_side),
    .out_valid(row_out_valid),
    .out_data(row_out_data),
    .out_side(row_out_side),
    .idle(row_idle),
    .done(row_done),
    .errors(row_errors)
  );

  // beam power
  logic power_in_valid;
  logic [191:0] power_in_data;
  logic [19:0] power_in_side;
  logic power_out_valid;
  logic [179:0] power_out_data;
  logic [19:0] power_out_side;
  logic power_idle;
  logic power_done;
  int power_errors;

  beam_power power (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .in_valid(power_in_valid),
    .in_data(power_in_data),
    .in_side(power_in_side),
    .out_valid(power_out_valid),
    .out_power(power_out_data),
    .out_side(power_out_side),
    .idle(power_idle)
  );

  dsp_stream #(
    .NAME("beam_power"),
    .IN_FILE("power_in.hex"),
    .OUT_FILE("power_out.hex"),
    .COUNT_LINE(2),
    .IN_BITS(192),
    .OUT_BITS(180),
    .FIELD_BITS(30)
  ) power_stream (
    .clk(clk),
    .rst_n(rst_n),
    .latency(power.LATENCY),
    .gap_percent(gap_percent),
    .in_valid(power_in_valid),
    .in_data(power_in_data),
    .in_side(power_in_side),
    .out_valid(power_out_valid),
    .out_data(power_out_data),
    .out_side(power_out_side),
    .idle(power_idle),
    .done(power_done),
    .errors(power_errors)
  );

  // Finish a few cycles after the last output, so that a stray output is still seen.
  initial begin
    wait (column_done && row_done && power_done);
    repeat (20) @(posedge clk);
    column_stream.report();
    row_stream.report();
    power_stream.report();
    if (column_errors + row_errors + power_errors != 0) begin
      $display("FAIL column %0d, row %0d, power %0d errors", column_errors, row_errors, power_errors);
      $fatal(1, "dsp_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    column_stream.report();
    row_stream.report();
    power_stream.report();
    $display("FAIL timeout: column %b, row %b, power %b done", column_done, row_done, power_done);
    $fatal(1, "dsp_tb timed out");
  end

endmodule

// Unit testbench of average_update: one vector a cycle against the reference model
module average_update_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 7;
  localparam int MAX_VECTORS = 262144;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  logic [24:0] average;
  logic [40:0] band_sum;
  logic [3:0]  weight;
  logic        average_valid;
  logic [24:0] new_average;

  average_update dut (
    .clk           (clk),
    .average       (average),
    .band_sum      (band_sum),
    .weight        (weight),
    .average_valid (average_valid),
    .new_average   (new_average)
  );

  // vector: {expected, valid, weight, band_sum, average}
  logic [95:0] vector_mem [MAX_VECTORS];
  logic [31:0] count_mem [1];
  int          vector_count;
  int          errors;
  string       vectors;

  initial begin
    logic [95:0] vector;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=DIR");
    count_mem[0] = '0;
    $readmemh({vectors, "/upd_vectors_count.hex"}, count_mem);
    vector_count = int'(count_mem[0]);
    if (vector_count == 0 || vector_count > MAX_VECTORS) $fatal(1, "bad vector count %0d", vector_count);
    $readmemh({vectors, "/upd_vectors.hex"}, vector_mem, 0, vector_count - 1);
    errors = 0;

    for (int index = 0; index < vector_count + LATENCY; index++) begin
      @(negedge clk);
      if (index >= LATENCY) begin
        vector = vector_mem[index-LATENCY];
        if (new_average !== vector[95:71]) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR vector %0d: average %h sum %h weight %0d valid %b gave %h, expected %h", index - LATENCY,
                     vector[24:0], vector[65:25], vector[69:66], vector[70], new_average, vector[95:71]);
          end
        end
      end
      vector = index < vector_count ? vector_mem[index] : '0;
      average = vector[24:0];
      band_sum = vector[65:25];
      weight = vector[69:66];
      average_valid = vector[70];
    end

    $display("average_update: %0d vectors", vector_count);
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end
endmodule

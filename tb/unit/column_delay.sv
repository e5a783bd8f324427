// Stand-in for column_dft10 in unit benches: the row passes unchanged after LATENCY cycles.
module column_delay #(
  parameter int LATENCY = 11,
  parameter int SIDE = 20
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [239:0]    in_data,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [239:0]    out_data,
  output logic [SIDE-1:0] out_side
);
  logic            valid_q [LATENCY];
  logic [239:0]    data_q [LATENCY];
  logic [SIDE-1:0] side_q [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '{default: 1'b0};
    end else begin
      valid_q[0] <= in_valid;
      for (int stage = 1; stage < LATENCY; stage++) begin
        valid_q[stage] <= valid_q[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_q[0] <= in_data;
    side_q[0] <= in_side;
    for (int stage = 1; stage < LATENCY; stage++) begin
      data_q[stage] <= data_q[stage - 1];
      side_q[stage] <= side_q[stage - 1];
    end
  end

  assign out_valid = valid_q[LATENCY - 1];
  assign out_data = data_q[LATENCY - 1];
  assign out_side = side_q[LATENCY - 1];
endmodule

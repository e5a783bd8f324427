// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic last_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Optional third stage
  if (STAGES > 2) begin : g_third
    logic third_stage;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        third_stage <= 1'b0;
      end else begin
        third_stage <= second_stage;
      end
    end

    assign last_stage = third_stage;
  end else begin : g_second
    assign last_stage = second_stage;
  end

  // In test mode the tester drives the reset pin straight through
  assign rst_n_out = test_mode ? rst_n_in : last_stage;

endmodule

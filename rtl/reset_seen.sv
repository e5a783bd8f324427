// Another domain's reset level, synchronized in both directions
module reset_seen (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  output logic far_active
);

  // The far reset is taken as a level through two flops, so that logic here that stays
  // out of reset sees it assert at a clock edge. Our own reset clears both stages.
  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      far_active <= 1'b0;
    end else begin
      first_stage <= far_rst_n;
      far_active <= first_stage;
    end
  end

endmodule

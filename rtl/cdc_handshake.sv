// Four-phase handshake with held data between two clocks. The sender loads
// its hold register and raises req whenever it sees ack low, and the receiver
// captures the hold register when it sees req high with its ack low, so
// transfers run back to back. A reset of either side restarts both ends.
module cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  logic             dst_reset_seen_n;
  logic             src_link_n;
  logic             req;
  logic             ack_seen;
  logic             load;
  logic [WIDTH-1:0] hold;
  logic             src_reset_seen_n;
  logic             dst_link_n;
  logic             req_seen;
  logic             ack;

  // Each side takes the other's reset through a reset_sync, so both ends enter
  // reset together and the receiver takes nothing until req, ack and the
  // synchronizers have settled. A request cut short by a reset of one side
  // alone could otherwise still be captured while the next load changes the
  // hold register. Each reset must last longer than one period of the other
  // side's clock.

  // Sender
  reset_sync dst_reset_sync (
    .clk(src_clk),
    .rst_n_in(dst_rst_n),
    .test_mode(1'b0),
    .rst_n_out(dst_reset_seen_n)
  );

  assign src_link_n = src_rst_n && dst_reset_seen_n;

  sync_bit ack_sync (
    .clk(src_clk),
    .d(ack),
    .q(ack_seen)
  );

  assign load = !req && !ack_seen;

  always_ff @(posedge src_clk) begin
    if (!src_link_n) begin
      req <= 1'b0;
    end else if (load) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (load) begin
      hold <= src_data;
    end
  end

  // Receiver
  reset_sync src_reset_sync (
    .clk(dst_clk),
    .rst_n_in(src_rst_n),
    .test_mode(1'b0),
    .rst_n_out(src_reset_seen_n)
  );

  assign dst_link_n = dst_rst_n && src_reset_seen_n;

  sync_bit req_sync (
    .clk(dst_clk),
    .d(req),
    .q(req_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_link_n) begin
      ack <= 1'b0;
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else if (req_seen && !ack) begin
      ack <= 1'b1;
      dst_valid <= 1'b1;
      dst_data <= hold;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

endmodule

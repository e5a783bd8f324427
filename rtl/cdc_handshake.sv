// Four-phase handshake with held data between two clocks. The sender loads
// its hold register and raises req whenever it sees ack low, and the receiver
// captures the hold register when it sees req high with its ack low, so
// transfers run back to back. A reset of either side restarts both ends.
module cdc_handshake #(
  parameter int WIDTH = 8,
  parameter bit KEEP_ON_SOURCE_RESET = 1'b0,
  parameter int SETTLE_CYCLES = 0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid,
  output logic             src_active
);

  logic             dst_active;
  logic             src_link_n;
  logic             req;
  logic             ack_seen;
  logic             load;
  logic [WIDTH-1:0] hold;
  logic             dst_link_n;
  logic             req_seen;
  logic             ack;

  // Each side sees the other's reset through two flops of its own clock, so a reset
  // that asserts between edges reaches every flop here at the same edge. The hold
  // register stays still while the link is down, so a request cut short by the sender's
  // reset is still captured whole if the receiver takes it before it sees the reset. A
  // sender whose reset can be shorter than three periods of the receiver's clock waits
  // SETTLE_CYCLES after it before the next load, for the same reason.

  // Sender
  reset_seen dst_reset_seen (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .far_rst_n(dst_rst_n),
    .far_active(dst_active)
  );

  assign src_link_n = src_rst_n && dst_active;

  sync_bit ack_sync (
    .clk(src_clk),
    .d(ack),
    .q(ack_seen)
  );

  logic settled;

  if (SETTLE_CYCLES > 0) begin : g_settle
    localparam int WIDTH_SETTLE = $clog2(SETTLE_CYCLES + 1);
    logic [WIDTH_SETTLE-1:0] settle_q;

    always_ff @(posedge src_clk) begin
      if (!src_link_n) begin
        settle_q <= '0;
      end else if (!settled) begin
        settle_q <= settle_q + 1'b1;
      end
    end

    assign settled = settle_q == WIDTH_SETTLE'(SETTLE_CYCLES);
  end else begin : g_no_settle
    assign settled = 1'b1;
  end

  assign load = src_link_n && settled && !req && !ack_seen;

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
  // With KEEP_ON_SOURCE_RESET the data stays as it was through a reset of the sender
  // alone, until the sender's reset value has crossed. Only our own reset clears it.
  reset_seen src_reset_seen (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .far_rst_n(src_rst_n),
    .far_active(src_active)
  );

  assign dst_link_n = dst_rst_n && src_active;

  sync_bit req_sync (
    .clk(dst_clk),
    .d(req),
    .q(req_seen)
  );

  // The receiver leaves a reset with ack high, so that a request from before the reset,
  // which can hold a word older than the sender's present one, ends without a capture
  // and the sender then loads afresh.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack <= 1'b1;
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else if (!dst_link_n) begin
      ack <= 1'b1;
      dst_valid <= 1'b0;
      if (!KEEP_ON_SOURCE_RESET) begin
        dst_data <= '0;
      end
    end else if (req_seen && !ack) begin
      ack <= 1'b1;
      dst_valid <= 1'b1;
      dst_data <= hold;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

endmodule

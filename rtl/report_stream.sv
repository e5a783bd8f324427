// Sends the first depth_m1 + 1 ranks of each top-k result as report beats.
// The output registers sit behind a clock gate that is enabled while the host takes
// the beat or the registers are empty, so m_axis_tready passes a single gate and the
// data needs no hold multiplexer. The result is released once its last beat is loaded.
module report_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         result_valid,
  input  logic [5:0]   result_ue,
  input  logic [2:0]   result_depth_m1,
  input  logic [47:0]  result_beam,
  input  logic [199:0] result_value,
  output logic         result_take,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         port_enable,
  output logic         report_sent,
  output logic         idle
);
  logic        valid_q;
  logic        last_q;
  logic [63:0] data_q;
  logic [2:0]  rank_q;
  logic        take_q;
  logic [7:0]  sequence_q;
  logic        sent_q;

  // Next beat
  logic        beat_ready;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        advance;

  assign beat_ready = result_valid && !take_q;
  assign beat_last = rank_q == result_depth_m1;
  assign advance = beat_ready && (m_axis_tready || !valid_q);
  assign beat_data = {
    sequence_q,
    2'd0,
    result_ue,
    5'd0,
    rank_q,
    2'd0,
    result_beam[6*rank_q +: 6],
    7'd0,
    result_value[25*rank_q +: 25]
  };

  // Output registers
  logic output_load;
  logic output_clk;

  assign output_load = m_axis_tready || !valid_q || !rst_n;

  clock_gate output_gate (
    .clk_in      (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .clk_out     (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= beat_ready;
      // Low without a beat: the depth compared is unset until the first result
      last_q <= beat_ready && beat_last;
    end
  end

  always_ff @(posedge output_clk) begin
    data_q <= beat_data;
  end

  // Report state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_q <= '0;
      take_q <= 1'b0;
      sequence_q <= '0;
      sent_q <= 1'b0;
    end else begin
      if (advance) begin
        rank_q <= beat_last ? 3'd0 : rank_q + 3'd1;
      end
      // The count moves a cycle after the last beat, off the TREADY path. The next
      // result cannot be loaded before the take has been seen.
      if (take_q) begin
        sequence_q <= sequence_q + 8'd1;
      end
      take_q <= advance && beat_last;
      sent_q <= m_axis_tready && valid_q && last_q;
    end
  end

  // Outputs
  assign result_take = take_q;
  assign m_axis_tdata = data_q;
  assign m_axis_tlast = last_q;
  // port_enable is a reset copy of its own beside the pins, low at once on rst_n
  assign m_axis_tvalid = valid_q && port_enable;
  assign report_sent = sent_q;
  assign idle = !valid_q && rank_q == 3'd0 && !take_q;
endmodule

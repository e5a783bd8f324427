// Sounding beam selector, from the sample stream to the beam report, with its registers, TAP and memory BIST
module beam_selector #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [6:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  if ((LANES < 1) || (LANES > 2)) begin : lanes_check
    $error("LANES must be 1 or 2");
  end

  // Resets
  logic core_rst_n;
  logic prst_n;
  logic apb_alive;

  reset_sync core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(prst_n)
  );

  // Stream handshake gates
  // TREADY and TVALID fall at once with rst_n, the streams' own reset. The core reset
  // fans out to every control flop, so each port gate has a synchronizer of its own that
  // sits at its pins. It is one stage longer than the core's, so its last stage stays its
  // own even where synthesis shares the first two.
  logic ingest_port_n;
  logic report_port_n;

  reset_sync #(.STAGES(3)) ingest_port_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(ingest_port_n)
  );

  reset_sync #(.STAGES(3)) report_port_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(report_port_n)
  );

  // Registers and crossings
  logic [6:0]  cfg_word;
  logic [31:0] status_apb;
  logic [6:0]  cfg_core;
  logic        cfg_valid;
  logic [31:0] status_core;
  logic        status_valid;

  apb_regs registers (
    .pclk(pclk),
    .prst_n(prst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_word(cfg_word),
    .status_word(status_apb)
  );

  // The core keeps the configuration through presetn until the reset value has crossed,
  // and sees presetn itself only through the crossing's synchronizer (apb_alive).
  cdc_handshake #(
    .WIDTH(7),
    .KEEP_ON_SOURCE_RESET(1'b1)
  ) config_crossing (
    .src_clk(pclk),
    .src_rst_n(prst_n),
    .src_data(cfg_word),
    .dst_clk(clk),
    .dst_rst_n(core_rst_n),
    .dst_data(cfg_core),
    .dst_valid(cfg_valid),
    .src_active(apb_alive)
  );

  // A core reset can be as short as 14 ns, against 30 ns for pclk to see the cut request
  // go, so the core waits 32 cycles before it loads the next status word.
  cdc_handshake #(
    .WIDTH(32),
    .SETTLE_CYCLES(32)
  ) status_crossing (
    .src_clk(clk),
    .src_rst_n(core_rst_n),
    .src_data(status_core),
    .dst_clk(pclk),
    .dst_rst_n(prst_n),
    .dst_data(status_apb),
    .dst_valid(status_valid),
    .src_active()
  );

  // Ingest and column module
  logic         hold_request;
  logic         store_full;
  logic         ingest_valid;
  logic [239:0] ingest_data;
  logic [19:0]  ingest_side;
  logic         snapshot_start;
  logic         framing_error;
  logic         ingest_idle;
  logic         column_valid;
  logic [239:0] column_data;
  logic [19:0]  column_side;
  logic         column_idle;

  sample_ingest ingest (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .apb_alive(apb_alive),
    .port_enable(ingest_port_n),
    .cfg_valid(cfg_valid),
    .cfg_weight(cfg_core[3:0]),
    .cfg_depth_m1(cfg_core[6:4]),
    .hold_request(hold_request),
    .store_full(store_full),
    .row_valid(ingest_valid),
    .row_data(ingest_data),
    .row_side(ingest_side),
    .snapshot_start(snapshot_start),
    .framing_error(framing_error),
    .idle(ingest_idle)
  );

  column_dft10 #(
    .SIDE(20)
  ) column (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .in_valid(ingest_valid),
    .in_data(ingest_data),
    .in_side(ingest_side),
    .out_valid(column_valid),
    .out_data(column_data),
    .out_side(column_side),
    .idle(column_idle)
  );

  // BIST bus
  logic       bist_run;
  logic       core_idle;
  logic       bist_active;
  logic       bist_ce_row;
  logic       bist_ce_avg;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wdata;
  logic       bist_check;
  logic       bist_expect;
  logic [5:0] row_bist_error;
  logic [2:0] average_bist_error;
  logic       bist_clear;
  logic       bist_done;
  logic       bist_pass;
  logic       bist_fail;
  logic [8:0] bist_fail_mask;

  // Snapshot store and crossbar
  logic                 read_valid;
  logic [1439:0]        read_data;
  logic [13:0]          read_tag;
  logic                 read_taken;
  logic                 store_idle;
  logic                 handover_free;
  logic                 handover_reserve;
  logic                 lane_valid;
  logic [LANES*144-1:0] lane_data;
  logic [19:0]          lane_side;
  logic                 crossbar_idle;

  snapshot_store #(
    .LANES(LANES)
  ) store (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .row_valid(column_valid),
    .row_data(column_data),
    .row_side(column_side),
    .snapshot_start(snapshot_start),
    .store_full(store_full),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_tag(read_tag),
    .read_taken(read_taken),
    .bist_active(bist_active),
    .bist_ce(bist_ce_row),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error(row_bist_error),
    .idle(store_idle)
  );

  snapshot_crossbar #(
    .LANES(LANES)
  ) crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_tag(read_tag),
    .read_taken(read_taken),
    .handover_free(handover_free),
    .handover_reserve(handover_reserve),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_side(lane_side),
    .idle(crossbar_idle)
  );

  // Row lanes and beam power, in lockstep
  logic [LANES-1:0]     beam_valid;
  logic [LANES*192-1:0] beam_data;
  logic [19:0]          beam_side [LANES];
  logic [LANES-1:0]     row_idle;
  logic [LANES-1:0]     power_valid;
  logic [LANES*180-1:0] power;
  logic [19:0]          power_side [LANES];
  logic [LANES-1:0]     power_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    row_dft6 #(
      .SIDE(20)
    ) row (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .in_valid(lane_valid),
      .in_data(lane_data[144*lane +: 144]),
      .in_side(lane_side),
      .out_valid(beam_valid[lane]),
      .out_data(beam_data[192*lane +: 192]),
      .out_side(beam_side[lane]),
      .idle(row_idle[lane])
    );

    beam_power #(
      .SIDE(20)
    ) squarer (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .in_valid(beam_valid[lane]),
      .in_data(beam_data[192*lane +: 192]),
      .in_side(beam_side[lane]),
      .out_valid(power_valid[lane]),
      .out_power(power[180*lane +: 180]),
      .out_side(power_side[lane]),
      .idle(power_idle[lane])
    );
  end

  // Accumulators, averager, top-k and report
  logic          handover_valid;
  logic [5:0]    handover_ue;
  logic [3:0]    handover_weight;
  logic [2:0]    handover_depth_m1;
  logic [2459:0] handover_sum;
  logic          handover_release;
  logic          band_discard;
  logic          accumulator_idle;
  logic          topk_ready;
  logic          cand_valid;
  logic [124:0]  cand_value;
  logic [29:0]   cand_beam;
  logic          cand_first;
  logic          cand_last;
  logic [5:0]    cand_ue;
  logic [2:0]    cand_depth_m1;
  logic          average_idle;
  logic          result_valid;
  logic [5:0]    result_ue;
  logic [2:0]    result_depth_m1;
  logic [47:0]   result_beam;
  logic [199:0]  result_value;
  logic          result_take;
  logic          topk_idle;
  logic          report_sent;
  logic          report_idle;

  beam_accumulator #(
    .LANES(LANES)
  ) accumulator (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .power_valid(power_valid[0]),
    .power(power),
    .power_side(power_side[0]),
    .handover_reserve(handover_reserve),
    .handover_free(handover_free),
    .handover_valid(handover_valid),
    .handover_ue(handover_ue),
    .handover_weight(handover_weight),
    .handover_depth_m1(handover_depth_m1),
    .handover_sum(handover_sum),
    .handover_release(handover_release),
    .band_discard(band_discard),
    .idle(accumulator_idle)
  );

  power_average averager (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .handover_valid(handover_valid),
    .handover_ue(handover_ue),
    .handover_weight(handover_weight),
    .handover_depth_m1(handover_depth_m1),
    .handover_sum(handover_sum),
    .handover_release(handover_release),
    .topk_ready(topk_ready),
    .cand_valid(cand_valid),
    .cand_value(cand_value),
    .cand_beam(cand_beam),
    .cand_first(cand_first),
    .cand_last(cand_last),
    .cand_ue(cand_ue),
    .cand_depth_m1(cand_depth_m1),
    .bist_active(bist_active),
    .bist_ce(bist_ce_avg),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(average_bist_error),
    .idle(average_idle)
  );

  topk_select topk (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .cand_valid(cand_valid),
    .cand_value(cand_value),
    .cand_beam(cand_beam),
    .cand_first(cand_first),
    .cand_last(cand_last),
    .cand_ue(cand_ue),
    .cand_depth_m1(cand_depth_m1),
    .topk_ready(topk_ready),
    .result_valid(result_valid),
    .result_ue(result_ue),
    .result_depth_m1(result_depth_m1),
    .result_beam(result_beam),
    .result_value(result_value),
    .result_take(result_take),
    .idle(topk_idle)
  );

  report_stream report (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .result_valid(result_valid),
    .result_ue(result_ue),
    .result_depth_m1(result_depth_m1),
    .result_beam(result_beam),
    .result_value(result_value),
    .result_take(result_take),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .port_enable(report_port_n),
    .report_sent(report_sent),
    .idle(report_idle)
  );

  // STATUS counters: bands wrap, framing errors hold at the maximum
  logic [15:0] band_count;
  logic [15:0] framing_count;
  logic [1:0]  framing_events;
  logic [16:0] framing_sum;

  assign framing_events = 2'(framing_error) + 2'(band_discard);
  assign framing_sum = {1'b0, framing_count} + 17'(framing_events);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      band_count <= '0;
      framing_count <= '0;
    end else begin
      if (report_sent) begin
        band_count <= band_count + 16'd1;
      end
      framing_count <= framing_sum[16] ? 16'hFFFF : framing_sum[15:0];
    end
  end

  assign status_core = {framing_count, band_count};

  // Test access and memory BIST
  assign core_idle = ingest_idle && column_idle && store_idle && crossbar_idle && (&row_idle) && (&power_idle)
                     && accumulator_idle && average_idle && topk_idle && report_idle;

  tap_controller tap (
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_fail_mask(bist_fail_mask)
  );

  mbist_controller bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .bist_run(bist_run),
    .core_idle(core_idle),
    .hold_request(hold_request),
    .bist_active(bist_active),
    .bist_ce_row(bist_ce_row),
    .bist_ce_avg(bist_ce_avg),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_error({average_bist_error, row_bist_error}),
    .bist_clear(bist_clear),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_fail_mask(bist_fail_mask)
  );

  // The chains are inserted in the netlist
  assign scan_out = '0;

endmodule

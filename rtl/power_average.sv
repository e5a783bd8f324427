// Running power average of every UE and beam, stored in three average SRAMs.
// For each full hand-over we read the UE's twelve words one a cycle, update the five
// averages of each word in five pipelined units, write the word back and pass the new
// averages to the top-k selector. The next band's reads start only after the last write.
module power_average (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          handover_valid,
  input  logic [5:0]    handover_ue,
  input  logic [3:0]    handover_weight,
  input  logic [2:0]    handover_depth_m1,
  input  logic [2459:0] handover_sum,
  output logic          handover_release,
  input  logic          topk_ready,
  output logic          cand_valid,
  output logic [124:0]  cand_value,
  output logic [29:0]   cand_beam,
  output logic          cand_first,
  output logic          cand_last,
  output logic [5:0]    cand_ue,
  output logic [2:0]    cand_depth_m1,
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_wdata,
  input  logic          bist_check,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic [2:0]    bist_error,
  output logic          idle
);
  localparam int WORDS = 12;
  localparam int READ_LATENCY = 3;
  localparam int UPDATE_LATENCY = 7;
  localparam int DATA_STAGE = READ_LATENCY;
  localparam int WRITE_STAGE = READ_LATENCY + UPDATE_LATENCY;

  // Band control
  logic        busy_q;
  logic        reading_q;
  logic [3:0]  read_word_q;
  logic [63:0] valid_mask_q;
  logic [5:0]  ue_q;
  logic [3:0]  weight_q;
  logic [2:0]  depth_m1_q;
  logic        average_valid_q;
  logic        start;
  logic        last_write;

  assign start = handover_valid && topk_ready && !busy_q && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      reading_q <= 1'b0;
      read_word_q <= '0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
      end else if (last_write) begin
        busy_q <= 1'b0;
      end
      if (start) begin
        reading_q <= 1'b1;
      end else if (read_word_q == 4'(WORDS - 1)) begin
        reading_q <= 1'b0;
      end
      if (reading_q) begin
        read_word_q <= read_word_q == 4'(WORDS - 1) ? 4'd0 : read_word_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_mask_q <= '0;
    end else if (bist_clear) begin
      valid_mask_q <= '0;
    end else if (start) begin
      valid_mask_q[handover_ue] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ue_q <= handover_ue;
      weight_q <= handover_weight;
      depth_m1_q <= handover_depth_m1;
      average_valid_q <= valid_mask_q[handover_ue];
    end
  end

  // Word pipeline
  // Stage i holds the word that was requested i cycles ago.
  logic       stage_valid_q [1:WRITE_STAGE];
  logic [3:0] stage_word_q [1:WRITE_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
        stage_valid_q[stage] <= 1'b0;
      end
    end else begin
      stage_valid_q[1] <= reading_q;
      for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
        stage_valid_q[stage] <= stage_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_word_q[1] <= read_word_q;
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      stage_word_q[stage] <= stage_word_q[stage-1];
    end
  end

  logic [3:0] write_word;

  assign write_word = stage_word_q[WRITE_STAGE];
  assign last_write = stage_valid_q[WRITE_STAGE] && write_word == 4'(WORDS - 1);

  // Band sums of the word
  // The five sums are taken from the hand-over register one stage ahead of the
  // read data, and the register is released as the last of them is taken.
  logic [204:0] sum_q;
  logic         release_q;

  always_ff @(posedge clk) begin
    sum_q <= handover_sum[205*stage_word_q[DATA_STAGE-1] +: 205];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= stage_valid_q[DATA_STAGE-2] && stage_word_q[DATA_STAGE-2] == 4'(WORDS - 1);
    end
  end

  assign handover_release = release_q;

  // Average SRAMs
  logic [127:0] sram_rdata [3];
  logic [1:0]   read_sram;
  logic [1:0]   write_sram;
  logic [124:0] new_average;

  assign read_sram = read_word_q[3:2];
  assign write_sram = write_word[3:2];

  for (genvar sram = 0; sram < 3; sram++) begin : g_sram
    logic       read_request;
    logic       write_request;
    logic [7:0] address;

    assign read_request = reading_q && read_sram == 2'(sram);
    assign write_request = stage_valid_q[WRITE_STAGE] && write_sram == 2'(sram);
    assign address = write_request ? {ue_q, write_word[1:0]} : {ue_q, read_word_q[1:0]};

    average_sram memory (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .ce          (read_request || write_request),
      .we          (write_request),
      .addr        (address),
      .wdata       ({3'd0, new_average}),
      .rdata       (sram_rdata[sram]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_error  (bist_error[sram])
    );
  end

  // Update units
  // The SRAM whose read register holds the word is decoded a stage early.
  logic [2:0]   data_select_q;
  logic [124:0] stored_average;

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 3; sram++) begin
      data_select_q[sram] <= stage_word_q[DATA_STAGE-1][3:2] == 2'(sram);
    end
  end

  always_comb begin
    stored_average = '0;
    for (int sram = 0; sram < 3; sram++) begin
      stored_average = stored_average | (data_select_q[sram] ? sram_rdata[sram][124:0] : '0);
    end
  end

  for (genvar position = 0; position < 5; position++) begin : g_update
    average_update update (
      .clk           (clk),
      .average       (stored_average[25*position +: 25]),
      .band_sum      (sum_q[41*position +: 41]),
      .weight        (weight_q),
      .average_valid (average_valid_q),
      .new_average   (new_average[25*position +: 25])
    );
  end

  // Candidates
  for (genvar position = 0; position < 5; position++) begin : g_beam
    assign cand_beam[6*position +: 6] = 6'(5 * write_word + position);
  end

  assign cand_valid = stage_valid_q[WRITE_STAGE];
  assign cand_value = new_average;
  assign cand_first = stage_valid_q[WRITE_STAGE] && write_word == 4'd0;
  assign cand_last = last_write;
  assign cand_ue = ue_q;
  assign cand_depth_m1 = depth_m1_q;
  assign idle = !busy_q;
endmodule

// The eight largest keys {average, 63 - b} of a band, in descending order.
// Each of the five word positions has its own sorted list of eight, which takes one
// candidate a cycle by insertion. After the band's last word the lists are merged in
// eight cycles, each taking the largest of the five heads into the result register.
module topk_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         cand_valid,
  input  logic [124:0] cand_value,
  input  logic [29:0]  cand_beam,
  input  logic         cand_first,
  input  logic         cand_last,
  input  logic [5:0]   cand_ue,
  input  logic [2:0]   cand_depth_m1,
  output logic         topk_ready,
  output logic         result_valid,
  output logic [5:0]   result_ue,
  output logic [2:0]   result_depth_m1,
  output logic [47:0]  result_beam,
  output logic [199:0] result_value,
  input  logic         result_take,
  output logic         idle
);
  localparam int LISTS = 5;
  localparam int DEPTH = 8;

  typedef enum logic [1:0] {
    LISTS_FREE    = 2'd0,
    LISTS_COLLECT = 2'd1,
    LISTS_PENDING = 2'd2,
    LISTS_MERGE   = 2'd3
  } list_state_t;

  // Control
  list_state_t list_state_q;
  logic [2:0]  merge_count_q;
  logic        result_valid_q;
  logic        merging;
  logic        merge_start;
  logic        merge_done;

  assign merging = list_state_q == LISTS_MERGE;
  assign merge_start = list_state_q == LISTS_PENDING && !result_valid_q;
  assign merge_done = merging && merge_count_q == 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_state_q <= LISTS_FREE;
      merge_count_q <= '0;
      result_valid_q <= 1'b0;
    end else begin
      case (list_state_q)
        LISTS_FREE: begin
          if (cand_valid && cand_first) list_state_q <= LISTS_COLLECT;
        end
        LISTS_COLLECT: begin
          if (cand_valid && cand_last) list_state_q <= LISTS_PENDING;
        end
        LISTS_PENDING: begin
          if (merge_start) list_state_q <= LISTS_MERGE;
        end
        default: begin
          if (merge_done) list_state_q <= LISTS_FREE;
        end
      endcase
      merge_count_q <= merging ? merge_count_q + 3'd1 : 3'd0;
      if (merge_done) begin
        result_valid_q <= 1'b1;
      end else if (result_take) begin
        result_valid_q <= 1'b0;
      end
    end
  end

  // Band tag
  logic [5:0] band_ue_q;
  logic [2:0] band_depth_m1_q;
  logic [5:0] result_ue_q;
  logic [2:0] result_depth_m1_q;

  always_ff @(posedge clk) begin
    if (cand_valid && cand_first) begin
      band_ue_q <= cand_ue;
      band_depth_m1_q <= cand_depth_m1;
    end
    if (merge_start) begin
      result_ue_q <= band_ue_q;
      result_depth_m1_q <= band_depth_m1_q;
    end
  end

  // Sorted lists
  // Within a list the candidates arrive in rising beam order, so an equal average
  // never passes an entry and the insertion compares averages only.
  logic [24:0] head_value [LISTS];
  logic [5:0]  head_beam [LISTS];
  logic [LISTS-1:0] winner;

  for (genvar list = 0; list < LISTS; list++) begin : g_list
    logic [24:0]      value_q [DEPTH];
    logic [5:0]       beam_q [DEPTH];
    logic [DEPTH-1:0] filled_q;
    logic [24:0]      value_d [DEPTH];
    logic [5:0]       beam_d [DEPTH];
    logic [DEPTH-1:0] filled;
    logic [DEPTH-1:0] below;
    logic [24:0]      new_value;
    logic [5:0]       new_beam;
    logic             list_clk;

    assign new_value = cand_value[25*list +: 25];
    assign new_beam = cand_beam[6*list +: 6];
    assign filled = cand_first ? '0 : filled_q;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic [24:0] insert_value;
      logic [5:0]  insert_beam;
      logic [24:0] pop_value;
      logic [5:0]  pop_beam;

      assign below[entry] = !filled[entry] || new_value > value_q[entry];

      if (entry == 0) begin : g_top
        assign insert_value = new_value;
        assign insert_beam = new_beam;
      end else begin : g_shift_down
        assign insert_value = below[entry-1] ? value_q[entry-1] : new_value;
        assign insert_beam = below[entry-1] ? beam_q[entry-1] : new_beam;
      end

      if (entry == DEPTH - 1) begin : g_bottom
        assign pop_value = value_q[entry];
        assign pop_beam = beam_q[entry];
      end else begin : g_shift_up
        assign pop_value = value_q[entry+1];
        assign pop_beam = beam_q[entry+1];
      end

      always_comb begin
        if (merging) begin
          value_d[entry] = pop_value;
          beam_d[entry] = pop_beam;
        end else if (below[entry]) begin
          value_d[entry] = insert_value;
          beam_d[entry] = insert_beam;
        end else begin
          value_d[entry] = value_q[entry];
          beam_d[entry] = beam_q[entry];
        end
      end
    end

    clock_gate list_gate (
      .clk_in      (clk),
      .enable      (cand_valid || (merging && winner[list])),
      .test_enable (test_enable),
      .clk_out     (list_clk)
    );

    always_ff @(posedge list_clk) begin
      value_q <= value_d;
      beam_q <= beam_d;
      if (!merging) begin
        filled_q <= {filled[DEPTH-2:0], 1'b1};
      end
    end

    assign head_value[list] = value_q[0];
    assign head_beam[list] = beam_q[0];
  end

  // Merge
  logic [30:0] head_key [LISTS];
  logic [24:0] winner_value;
  logic [5:0]  winner_beam;

  for (genvar list = 0; list < LISTS; list++) begin : g_key
    assign head_key[list] = {head_value[list], ~head_beam[list]};
  end

  always_comb begin
    for (int list = 0; list < LISTS; list++) begin
      winner[list] = 1'b1;
      for (int other = 0; other < LISTS; other++) begin
        if (other < list) winner[list] = winner[list] && head_key[list] > head_key[other];
        if (other > list) winner[list] = winner[list] && !(head_key[other] > head_key[list]);
      end
    end
  end

  always_comb begin
    winner_value = '0;
    winner_beam = '0;
    for (int list = 0; list < LISTS; list++) begin
      winner_value = winner_value | (winner[list] ? head_value[list] : '0);
      winner_beam = winner_beam | (winner[list] ? head_beam[list] : '0);
    end
  end

  // Result register
  // Each merge cycle shifts the ranks down by one, so the first winner ends in rank 0.
  logic [24:0] rank_value_q [DEPTH];
  logic [5:0]  rank_beam_q [DEPTH];
  logic        result_clk;

  clock_gate result_gate (
    .clk_in      (clk),
    .enable      (merging),
    .test_enable (test_enable),
    .clk_out     (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int rank = 0; rank < DEPTH - 1; rank++) begin
      rank_value_q[rank] <= rank_value_q[rank+1];
      rank_beam_q[rank] <= rank_beam_q[rank+1];
    end
    rank_value_q[DEPTH-1] <= winner_value;
    rank_beam_q[DEPTH-1] <= winner_beam;
  end

  // Outputs
  for (genvar rank = 0; rank < DEPTH; rank++) begin : g_result
    assign result_value[25*rank +: 25] = rank_value_q[rank];
    assign result_beam[6*rank +: 6] = rank_beam_q[rank];
  end

  assign topk_ready = list_state_q == LISTS_FREE;
  assign result_valid = result_valid_q;
  assign result_ue = result_ue_q;
  assign result_depth_m1 = result_depth_m1_q;
  assign idle = list_state_q == LISTS_FREE && !result_valid_q;
endmodule

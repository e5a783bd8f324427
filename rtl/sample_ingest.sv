// Sample stream ingest: pin registers, a two-beat skid buffer and the framing check.
// Every beat is caught by the pin registers, goes on at once or waits in the skid
// buffer, and leaves as one row a cycle in the input-map order with its sideband.
// TREADY is registered, so it must leave room for a beat already on its way. With a
// BIST hold pending it lets one beat through at a time until a snapshot ends.
module sample_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [255:0] s_axis_tdata,
  input  logic [6:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         apb_alive,
  input  logic         port_enable,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_weight,
  input  logic [2:0]   cfg_depth_m1,
  input  logic         hold_request,
  input  logic         store_full,
  output logic         row_valid,
  output logic [239:0] row_data,
  output logic [19:0]  row_side,
  output logic         snapshot_start,
  output logic         framing_error,
  output logic         idle
);
  // Beat word {config, last, user, data}
  localparam int BEAT = 7 + 1 + 7 + 240;

  // Pin registers
  // These load every cycle straight from the pins, which leave no room for an enable.
  // The configuration is sampled with them, so each beat carries what had crossed when
  // it was taken.
  logic [239:0] pin_data_q;
  logic [6:0]   pin_user_q;
  logic         pin_last_q;
  logic         pin_valid_q;
  logic [6:0]   pin_config_q;
  logic         tready_q;
  logic         tready_port_q;
  logic         offered_q;
  logic         pin_beat;
  logic [BEAT-1:0] pin_word;

  always_ff @(posedge clk) begin
    pin_data_q <= s_axis_tdata[239:0];
    pin_user_q <= s_axis_tuser;
    pin_last_q <= s_axis_tlast;
    pin_valid_q <= s_axis_tvalid;
    pin_config_q <= {cfg_depth_m1, cfg_weight};
  end

  // The core counts a beat by the register that drives the pin, so the source and the
  // core see the same TREADY at every edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= tready_port_q;
    end
  end

  assign pin_beat = pin_valid_q && offered_q;
  assign pin_word = {pin_config_q, pin_last_q, pin_user_q, pin_data_q};

  // Skid buffer
  logic [1:0]      skid_count_q;
  logic [BEAT-1:0] skid_word [2];
  logic            from_skid;
  logic            head_valid;
  logic [BEAT-1:0] head_word;
  logic            take;
  logic            pop;
  logic            push;
  logic [1:0]      skid_count_next;
  logic            load_first;
  logic            load_second;

  assign from_skid = skid_count_q != 2'd0;
  assign head_valid = from_skid || pin_beat;
  assign head_word = from_skid ? skid_word[0] : pin_word;
  assign pop = take && from_skid;
  assign push = pin_beat && from_skid;
  assign skid_count_next = skid_count_q - 2'(pop) + 2'(push || (pin_beat && !take));

  assign load_first = (skid_count_q == 2'd0 && pin_beat && !take)
                   || (skid_count_q == 2'd1 && pop)
                   || (skid_count_q == 2'd2 && pop);
  assign load_second = (skid_count_q == 2'd1 && push && !pop)
                    || (skid_count_q == 2'd2 && pop && push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= '0;
    end else begin
      skid_count_q <= skid_count_next;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic            entry_clk;
    logic            entry_load;
    logic [BEAT-1:0] entry_d;
    logic [BEAT-1:0] entry_q;

    if (entry == 0) begin : g_first
      assign entry_load = load_first;
      assign entry_d = skid_count_q == 2'd2 ? skid_word[1] : pin_word;
    end else begin : g_second
      assign entry_load = load_second;
      assign entry_d = pin_word;
    end

    clock_gate entry_gate (
      .clk_in      (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_d;
    end

    assign skid_word[entry] = entry_q;
  end

  // Head beat fields
  logic [239:0] head_data;
  logic [6:0]   head_user;
  logic         head_last;
  logic [3:0]   head_weight;
  logic [2:0]   head_depth_m1;

  assign head_data = head_word[239:0];
  assign head_user = head_word[246:240];
  assign head_last = head_word[247];
  assign head_weight = head_word[251:248];
  assign head_depth_m1 = head_word[254:252];

  // Framing
  logic [2:0] index_q;
  logic       dropping_q;
  logic       mismatch_q;
  logic [6:0] user_q;
  logic       band_open_q;
  logic       started_q;
  logic       first_row;
  logic       sixth_row;
  logic       stall;
  logic       forward;
  logic       mismatch;
  logic       good_end;
  logic       bad_end;

  assign first_row = !dropping_q && index_q == 3'd0;
  assign sixth_row = index_q == 3'd5;
  // A start seen by the store this cycle is not yet in store_full, so the next start
  // waits one cycle.
  assign stall = first_row && (store_full || started_q);
  assign take = head_valid && !stall;
  assign forward = take && !dropping_q;
  assign mismatch = mismatch_q || (index_q != 3'd0 && head_user != user_q);
  assign good_end = sixth_row && head_last && !mismatch;
  assign bad_end = (head_last || sixth_row) && !good_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
      dropping_q <= 1'b0;
      mismatch_q <= 1'b0;
      band_open_q <= 1'b0;
    end else if (take) begin
      if (dropping_q) begin
        dropping_q <= !head_last;
      end else if (head_last || sixth_row) begin
        index_q <= '0;
        dropping_q <= !head_last;
        mismatch_q <= 1'b0;
        if (good_end) begin
          band_open_q <= !head_user[6];
        end
      end else begin
        index_q <= index_q + 3'd1;
        mismatch_q <= mismatch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward && first_row) begin
      user_q <= head_user;
    end
  end

  // Band configuration
  // A snapshot opens a band where the accumulator will load it: no band open, another
  // UE, or a band that already holds 3,276 snapshots. Such a snapshot takes the crossed
  // configuration with its first beat, and the band keeps it only if the snapshot ends
  // good, since a bad one leaves no trace.
  localparam int BAND_LIMIT = 3276;

  logic [5:0]  band_ue_q;
  logic [11:0] band_count_q;
  logic        band_full_q;
  logic [3:0]  band_weight_q;
  logic [2:0]  band_depth_m1_q;
  logic        opening_q;
  logic [3:0]  snapshot_weight_q;
  logic [2:0]  snapshot_depth_m1_q;
  logic        opens_band;
  logic        band_step;
  logic [3:0]  tag_weight;
  logic [2:0]  tag_depth_m1;

  assign opens_band = !band_open_q || head_user[5:0] != band_ue_q || band_full_q;
  assign tag_weight = !first_row ? snapshot_weight_q
                    : opens_band ? head_weight : band_weight_q;
  assign tag_depth_m1 = !first_row ? snapshot_depth_m1_q
                      : opens_band ? head_depth_m1 : band_depth_m1_q;
  assign band_step = forward && good_end;

  always_ff @(posedge clk) begin
    if (forward && first_row) begin
      opening_q <= opens_band;
      snapshot_weight_q <= tag_weight;
      snapshot_depth_m1_q <= tag_depth_m1;
    end
  end

  always_ff @(posedge clk) begin
    if (band_step) begin
      band_weight_q <= snapshot_weight_q;
      band_depth_m1_q <= snapshot_depth_m1_q;
      if (opening_q) begin
        band_ue_q <= head_user[5:0];
        band_count_q <= 12'd1;
        band_full_q <= 1'b0;
      end else begin
        band_count_q <= band_count_q + 12'd1;
        band_full_q <= band_count_q == 12'(BAND_LIMIT - 1);
      end
    end
  end

  // Row output registers
  // Position 5 n1 + n2 of the row holds column (5 n1 + 2 n2) mod 10.
  localparam int COLUMN [10] = '{0, 2, 4, 6, 8, 5, 7, 9, 1, 3};

  logic         row_clk;
  logic [239:0] row_data_q;
  logic [19:0]  row_side_q;
  logic         row_valid_q;
  logic         framing_error_q;
  logic [239:0] mapped_data;

  for (genvar position = 0; position < 10; position++) begin : g_map
    assign mapped_data[24*position +: 24] = head_data[24*COLUMN[position] +: 24];
  end

  clock_gate row_gate (
    .clk_in      (clk),
    .enable      (forward),
    .test_enable (test_enable),
    .clk_out     (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data_q <= mapped_data;
    row_side_q <= {first_row, good_end, bad_end, index_q, tag_depth_m1, tag_weight, head_user};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      started_q <= 1'b0;
      framing_error_q <= 1'b0;
    end else begin
      row_valid_q <= forward;
      started_q <= forward && first_row;
      framing_error_q <= forward && bad_end;
    end
  end

  // Acceptance-side framing
  // Beats are followed here as they are taken, ahead of the skid buffer, so that a
  // BIST hold can close TREADY right after the TLAST that ends a snapshot.
  logic [2:0] taken_count_q;
  logic       taken_dropping_q;
  logic       in_snapshot_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count_q <= '0;
      taken_dropping_q <= 1'b0;
    end else if (pin_beat) begin
      if (taken_dropping_q) begin
        taken_dropping_q <= !pin_last_q;
      end else if (pin_last_q) begin
        taken_count_q <= '0;
      end else if (taken_count_q == 3'd5) begin
        taken_count_q <= '0;
        taken_dropping_q <= 1'b1;
      end else begin
        taken_count_q <= taken_count_q + 3'd1;
      end
    end
  end

  assign in_snapshot_next = pin_beat ? !pin_last_q : (taken_count_q != 3'd0 || taken_dropping_q);

  // TREADY
  // A beat may arrive at the end of every cycle with TREADY high, so TREADY stays high
  // only while the skid buffer can take that beat and the next one. Under a hold it
  // opens for one beat at a time, and only inside a snapshot.
  logic space;
  logic hold_open;
  logic tready_next;

  assign space = skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !tready_q);
  assign hold_open = !hold_request || (!tready_q && in_snapshot_next);
  assign tready_next = cfg_valid && apb_alive && !store_full && space && hold_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
    end
  end

  // TREADY register at the pin
  // A copy of tready_q that only offered_q reads, cleared at once by the port's own copy
  // of rst_n, so that synthesis cannot share its output gate with the ingest control and
  // the pin is one flop away from the register. presetn reaches it only through
  // apb_alive, at a clock edge.
  always_ff @(posedge clk or negedge port_enable) begin
    if (!port_enable) begin
      tready_port_q <= 1'b0;
    end else begin
      tready_port_q <= tready_next;
    end
  end

  // Outputs
  assign s_axis_tready = tready_port_q;
  assign row_valid = row_valid_q;
  assign row_data = row_data_q;
  assign row_side = row_side_q;
  assign snapshot_start = started_q;
  assign framing_error = framing_error_q;
  assign idle = !pin_beat
             && skid_count_q == 2'd0
             && index_q == 3'd0
             && !dropping_q
             && taken_count_q == 3'd0
             && !taken_dropping_q
             && !row_valid_q
             && !(hold_request && tready_q);
endmodule

// Unit bench of the sample path from sample_ingest through a column stand-in to the crossbar
module sample_path_tb #(
  parameter int LANES = 2,
  parameter int COLUMN_LATENCY = 11,
  parameter int SEED = 1
);
  localparam int STEPS = 10 / LANES;
  localparam int WIDTH = LANES * 144;
  localparam int ROW_ORDER [6] = '{0, 2, 4, 3, 5, 1};
  localparam int COLUMN [10] = '{0, 2, 4, 6, 8, 5, 7, 9, 1, 3};
  localparam int HANDOVER_FREE = 0;
  localparam int HANDOVER_RESERVED = 1;
  localparam int HANDOVER_FULL = 2;
  // Bits flipped by the BIST trials, one macro after the other: tag and upper bits
  // of row 0, bits above the data of the untagged rows, and data bits
  localparam int CORRUPT_BIT [12] = '{250, 245, 0, 239, 255, 120, 254, 3, 241, 200, 17, 252};
  localparam int BAND_LIMIT = 3276;

  // Clock and cycle count
  logic   clk = 1'b0;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bench-driven inputs
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [6:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         presetn = 1'b1;
  logic         config_written = 1'b0;
  logic         apb_alive;
  logic         cfg_valid;
  logic [3:0]   cfg_weight = 4'd4;
  logic [2:0]   cfg_depth_m1 = 3'd7;
  logic         hold_request = 1'b0;
  logic         handover_free = 1'b1;
  logic         bist_active = 1'b0;
  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_wdata = 1'b0;
  logic         bist_check = 1'b0;
  logic         bist_expect = 1'b0;

  // APB side as the configuration crossing delivers it
  // apb_alive is presetn through two flops of clk, cleared by the core reset, and
  // cfg_valid falls at the edge after apb_alive does.
  logic apb_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_first <= 1'b0;
      apb_alive <= 1'b0;
    end else begin
      apb_first <= presetn;
      apb_alive <= apb_first;
    end
  end

  always @(posedge clk) begin
    cfg_valid <= rst_n && config_written && apb_alive;
  end

  // Units under test
  logic             s_axis_tready;
  logic             store_full;
  logic             row_valid;
  logic [239:0]     row_data;
  logic [19:0]      row_side;
  logic             snapshot_start;
  logic             framing_error;
  logic             ingest_idle;
  logic             column_valid;
  logic [239:0]     column_data;
  logic [19:0]      column_side;
  logic             read_valid;
  logic [1439:0]    read_data;
  logic [13:0]      read_tag;
  logic             read_taken;
  logic [5:0]       bist_error;
  logic             store_idle;
  logic             handover_reserve;
  logic             lane_valid;
  logic [WIDTH-1:0] lane_data;
  logic [19:0]      lane_side;
  logic             crossbar_idle;

  sample_ingest u_ingest (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .apb_alive      (apb_alive),
    .port_enable    (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_weight     (cfg_weight),
    .cfg_depth_m1   (cfg_depth_m1),
    .hold_request   (hold_request),
    .store_full     (store_full),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_side       (row_side),
    .snapshot_start (snapshot_start),
    .framing_error  (framing_error),
    .idle           (ingest_idle)
  );

  column_delay #(
    .LATENCY (COLUMN_LATENCY)
  ) u_column (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (row_valid),
    .in_data   (row_data),
    .in_side   (row_side),
    .out_valid (column_valid),
    .out_data  (column_data),
    .out_side  (column_side)
  );

  snapshot_store #(
    .LANES (LANES)
  ) u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .row_valid      (column_valid),
    .row_data       (column_data),
    .row_side       (column_side),
    .snapshot_start (snapshot_start),
    .store_full     (store_full),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_tag       (read_tag),
    .read_taken     (read_taken),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_error     (bist_error),
    .idle           (store_idle)
  );

  snapshot_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_tag         (read_tag),
    .read_taken       (read_taken),
    .handover_free    (handover_free),
    .handover_reserve (handover_reserve),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_side        (lane_side),
    .idle             (crossbar_idle)
  );

  // Error reporting
  int errors = 0;

  int error_limit = 1000;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Reference model of the framing rules
  typedef struct packed {
    logic         last;
    logic [6:0]   user;
    logic [255:0] data;
  } beat_t;

  beat_t            source_q [$];
  int               gap_percent = 0;
  logic [WIDTH-1:0] expect_word_q [$];
  logic [13:0]      expect_tag_q [$];
  int               model_count = 0;
  bit               model_dropping = 1'b0;
  bit               model_mismatch = 1'b0;
  logic [6:0]       model_user;
  logic [239:0]     model_rows [6];
  bit               model_band_open = 1'b0;
  logic [5:0]       model_band_ue;
  int               model_band_count = 0;
  logic [6:0]       model_band_config;
  bit               model_opening;
  logic [6:0]       model_config;
  int               expected_errors = 0;
  int               good_snapshots = 0;
  int               beats_taken = 0;
  int               bands_replaced = 0;

  function automatic void model_snapshot(logic [13:0] tag);
    for (int step = 0; step < STEPS; step++) begin
      logic [WIDTH-1:0] word;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int position = 0; position < 6; position++) begin
          int bin;
          bin = lane + LANES * step;
          word[144*lane + 24*position +: 24] = model_rows[ROW_ORDER[position]][24*COLUMN[bin] +: 24];
        end
      end
      expect_word_q.push_back(word);
    end
    expect_tag_q.push_back(tag);
    good_snapshots++;
  endfunction

  function automatic void model_beat(beat_t beat, logic [6:0] beat_config);
    beats_taken++;
    if (model_dropping) begin
      model_dropping = !beat.last;
      return;
    end
    // A snapshot opens a band when none is open, on another UE, or when the band is
    // full. It takes the configuration of its first beat, and the band changes only
    // if the snapshot ends good.
    if (model_count == 0) begin
      model_user = beat.user;
      model_mismatch = 1'b0;
      model_opening = !model_band_open || beat.user[5:0] != model_band_ue || model_band_count == BAND_LIMIT;
      model_config = model_opening ? beat_config : model_band_config;
    end else if (beat.user != model_user) begin
      model_mismatch = 1'b1;
    end
    model_rows[model_count] = beat.data[239:0];
    model_count++;
    if (beat.last || model_count == 6) begin
      if (model_count == 6 && beat.last && !model_mismatch) begin
        if (model_opening && model_band_open) begin
          bands_replaced++;
        end
        model_band_config = model_config;
        model_band_open = !model_user[6];
        if (model_opening) begin
          model_band_ue = model_user[5:0];
          model_band_count = 1;
        end else begin
          model_band_count++;
        end
        model_snapshot({model_config, model_user});
        last_beat_q.push_back(cycle);
      end else begin
        expected_errors++;
        model_dropping = !beat.last;
      end
      model_count = 0;
    end
  endfunction

  // Stimulus
  localparam int GOOD = 0;
  localparam int EARLY = 1;
  localparam int LATE = 2;
  localparam int CHANGE = 3;

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic void push_beat(logic [6:0] user, logic last);
    beat_t beat;
    beat.data = random_data();
    beat.user = user;
    beat.last = last;
    source_q.push_back(beat);
  endfunction

  function automatic void send_snapshot(logic [5:0] ue, logic eob, int kind, int where);
    logic [6:0] user;
    user = {eob, ue};
    case (kind)
      EARLY: begin
        for (int beat = 1; beat <= where; beat++) begin
          push_beat(user, beat == where);
        end
      end
      LATE: begin
        for (int beat = 1; beat <= where; beat++) begin
          push_beat(user, beat == where);
        end
      end
      CHANGE: begin
        for (int beat = 1; beat <= 6; beat++) begin
          push_beat(beat >= where ? user ^ 7'h01 : user, beat == 6);
        end
      end
      default: begin
        for (int beat = 1; beat <= 6; beat++) begin
          push_beat(user, beat == 6);
        end
      end
    endcase
  endfunction

  // A band left open is followed by another UE, or continued by the same one
  function automatic void send_band(logic [5:0] ue, int length, int bad_percent, bit close = 1'b1);
    for (int snapshot = 0; snapshot < length; snapshot++) begin
      if ($urandom_range(99) < bad_percent) begin
        int kind;
        kind = $urandom_range(3, 1);
        case (kind)
          EARLY: send_snapshot(ue, 1'b0, EARLY, $urandom_range(5, 1));
          LATE: send_snapshot(ue, 1'b0, LATE, $urandom_range(9, 7));
          default: send_snapshot(ue, 1'b0, CHANGE, $urandom_range(6, 2));
        endcase
      end
      send_snapshot(ue, close && snapshot == length - 1, GOOD, 0);
    end
  endfunction

  // Hand-over stand-in and bench controls
  int     handover_state = HANDOVER_FREE;
  longint release_at = 0;
  bit     handover_block = 1'b0;
  int     release_delay_max = 8;
  bit     config_wander = 1'b0;

  // Monitors
  longint commit_time_q [$];
  int     lane_step = 0;
  longint previous_first = -1000;
  bit     bubble_reported = 1'b0;
  int     reserved = 0;
  int     reserved_max = 0;
  int     framing_seen = 0;
  int     words_checked = 0;
  int     snapshots_checked = 0;
  int     collisions = 0;
  int     handover_waits = 0;
  int     full_cycles = 0;
  longint last_beat_q [$];
  longint ingest_latency = 1000;
  longint store_latency = 1000;
  bit     previous_cfg_valid = 1'b0;
  bit     previous_apb_alive = 1'b0;
  int     beats_after_alive = 0;
  bit     record_tags = 1'b0;
  logic [13:0] recorded_tags [$];
  logic [6:0]  row_config;
  bit     previous_store_full = 1'b0;
  bit     previous_hold = 1'b0;
  bit     previous_handover_free = 1'b1;

  always @(posedge clk) begin
    bit mid_snapshot;
    mid_snapshot = model_count != 0 || model_dropping;

    if (rst_n) begin
      // TREADY rules
      if (s_axis_tready && !previous_cfg_valid) begin
        fail("TREADY high without a configuration");
      end
      // presetn reaches TREADY only through apb_alive, one edge later. A beat taken at
      // that edge still belongs to the core.
      if (s_axis_tready && !previous_apb_alive) begin
        fail("TREADY high one edge after apb_alive fell");
      end
      if (s_axis_tvalid && s_axis_tready && !apb_alive) begin
        beats_after_alive++;
      end
      if (s_axis_tready && previous_store_full) begin
        fail("TREADY high after store_full");
      end
      if (s_axis_tready && previous_hold && !mid_snapshot) begin
        fail("TREADY high under a hold outside a snapshot");
      end

      // Source and model
      if (s_axis_tvalid && s_axis_tready) begin
        beat_t beat;
        beat.data = s_axis_tdata;
        beat.user = s_axis_tuser;
        beat.last = s_axis_tlast;
        model_beat(beat, {cfg_depth_m1, cfg_weight});
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (source_q.size() != 0 && $urandom_range(99) >= gap_percent) begin
          beat_t beat;
          beat = source_q.pop_front();
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= beat.data;
          s_axis_tuser <= beat.user;
          s_axis_tlast <= beat.last;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
      if (config_wander && cycle % 37 == 0) begin
        cfg_weight <= 4'($urandom);
        cfg_depth_m1 <= 3'($urandom);
      end

      // Store input and reservations
      if (column_valid && column_side[18]) begin
        commit_time_q.push_back(cycle);
        if (cycle - last_beat_q[0] - COLUMN_LATENCY < ingest_latency) begin
          ingest_latency = cycle - last_beat_q[0] - COLUMN_LATENCY;
        end
        void'(last_beat_q.pop_front());
      end
      if (store_full != (reserved == 64)) begin
        fail($sformatf("store_full %0d with %0d slots reserved", store_full, reserved));
      end
      reserved += int'(snapshot_start) - int'(column_valid && column_side[17]) - int'(u_store.read_issue);
      if (reserved > 64 || reserved < 0) begin
        fail($sformatf("%0d slots reserved", reserved));
      end
      if (reserved > reserved_max) begin
        reserved_max = reserved;
      end
      if (store_full) begin
        full_cycles++;
      end
      if (u_store.read_issue && column_valid && !column_side[17]) begin
        collisions++;
      end
      if (framing_error) begin
        framing_seen++;
      end

      // Every row of a snapshot carries the configuration of its first row
      if (row_valid) begin
        if (row_side[19]) begin
          row_config = row_side[13:7];
        end else if (row_side[13:7] != row_config) begin
          fail($sformatf("row %0d tagged with configuration %h, first row %h", row_side[16:14], row_side[13:7], row_config));
        end
      end

      // Lane words
      if (lane_valid) begin
        if (expect_tag_q.size() == 0) begin
          fail("lane word with no snapshot expected");
        end else begin
          logic [19:0] side;
          side = {lane_step == 0, lane_step == STEPS - 1, 4'(lane_step), expect_tag_q[0]};
          if (lane_data != expect_word_q[0]) begin
            fail($sformatf("lane data of snapshot %0d step %0d", snapshots_checked, lane_step));
          end
          if (lane_side != side) begin
            fail($sformatf("lane side %h, expected %h", lane_side, side));
          end
          if (lane_step == 0) begin
            if (record_tags) begin
              recorded_tags.push_back(lane_side[13:0]);
            end
            if (commit_time_q.size() == 0) begin
              fail("snapshot stepped before its commit reached the store");
            end else begin
              if (cycle < commit_time_q[0] + 6) begin
                fail("snapshot stepped too early");
              end
              if (cycle - commit_time_q[0] < store_latency) begin
                store_latency = cycle - commit_time_q[0];
              end
              void'(commit_time_q.pop_front());
            end
            if (expect_tag_q[0][6]) begin
              if (!previous_handover_free) begin
                fail("end-of-band snapshot started while the hand-over register was taken");
              end
              if (!handover_reserve) begin
                fail("no handover_reserve with the first step of an end-of-band snapshot");
              end
            end
            previous_first = cycle;
            bubble_reported = 1'b0;
          end
          void'(expect_word_q.pop_front());
          words_checked++;
          if (lane_step == STEPS - 1) begin
            void'(expect_tag_q.pop_front());
            snapshots_checked++;
            lane_step = 0;
          end else begin
            lane_step++;
          end
        end
      end else if (lane_step != 0) begin
        fail("bubble inside a snapshot");
      end else if (commit_time_q.size() != 0 && expect_tag_q.size() != 0 && !bubble_reported) begin
        longint commit;
        commit = commit_time_q[0];
        if (!expect_tag_q[0][6]) begin
          if (cycle >= commit + 7 && cycle >= previous_first + STEPS) begin
            fail("lanes idle while a complete snapshot is stored");
            bubble_reported = 1'b1;
          end
        end else begin
          if (cycle - 1 >= commit + 6 && cycle - 1 >= previous_first + STEPS - 1) begin
            if (previous_handover_free) begin
              fail("end-of-band snapshot did not start with the hand-over register free");
              bubble_reported = 1'b1;
            end else begin
              handover_waits++;
            end
          end
        end
      end
      if (handover_reserve && !(lane_valid && lane_side[19] && lane_side[6])) begin
        fail("handover_reserve without an end-of-band first step");
      end

      // Hand-over stand-in
      begin
        int state;
        state = handover_state;
        if (handover_reserve) begin
          if (state != HANDOVER_FREE) begin
            fail("hand-over register reserved twice");
          end
          state = HANDOVER_RESERVED;
        end
        if (lane_valid && lane_side[18] && lane_side[6]) begin
          state = HANDOVER_FULL;
          release_at = cycle + longint'($urandom_range(release_delay_max));
        end
        if (state == HANDOVER_FULL && !handover_block && cycle >= release_at) begin
          state = HANDOVER_FREE;
        end
        handover_state = state;
        handover_free <= state == HANDOVER_FREE;
      end
    end

    previous_cfg_valid = cfg_valid;
    previous_apb_alive = apb_alive;
    previous_store_full = store_full;
    previous_hold = hold_request;
    previous_handover_free = handover_free;
  end

  // TREADY is a register, and presetn reaches it only at a clock edge
  realtime clock_edge_time = 0;

  always @(posedge clk) begin
    clock_edge_time = $realtime;
  end

  always @(s_axis_tready) begin
    if (rst_n && $realtime != clock_edge_time) begin
      fail("TREADY changed between clock edges");
    end
  end

  // BIST compare model
  // A checked read in cycle t expects bist_error in t+5 exactly when the macro word
  // differs from bist_expect in some bit. The word is taken at the edge that ends t+1,
  // where the macro performs the read.
  int bist_errors_seen [6];

  for (genvar row = 0; row < 6; row++) begin : g_bist
    bit         due [8];
    bit         request;
    logic [5:0] request_addr;
    logic       request_expect;

    initial begin
      due = '{default: 1'b0};
      request = 1'b0;
      bist_errors_seen[row] = 0;
    end

    always @(posedge clk) begin
      if (rst_n && bist_error[row] != due[cycle % 8]) begin
        fail($sformatf("bist_error[%0d] is %0d, expected %0d", row, bist_error[row], due[cycle % 8]));
      end
      if (rst_n && bist_error[row]) begin
        bist_errors_seen[row]++;
      end
      due[cycle % 8] = 1'b0;
      if (request) begin
        due[(cycle + 4) % 8] = u_store.g_row[row].sram.macro.mem[request_addr] != {256{request_expect}};
      end
      request = bist_active && bist_ce && !bist_we && bist_check;
      request_addr = bist_addr[5:0];
      request_expect = bist_expect;
    end
  end

  // Sequencing helpers
  // The sequence changes its inputs just after a clock edge, away from the sampling
  // at the edge.
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  function automatic logic [255:0] macro_word(int row, int addr);
    case (row)
      0: return u_store.g_row[0].sram.macro.mem[addr];
      1: return u_store.g_row[1].sram.macro.mem[addr];
      2: return u_store.g_row[2].sram.macro.mem[addr];
      3: return u_store.g_row[3].sram.macro.mem[addr];
      4: return u_store.g_row[4].sram.macro.mem[addr];
      default: return u_store.g_row[5].sram.macro.mem[addr];
    endcase
  endfunction

  task automatic flip_bit(int row, int addr, int bit_index);
    case (row)
      0: u_store.g_row[0].sram.macro.mem[addr][bit_index] = !u_store.g_row[0].sram.macro.mem[addr][bit_index];
      1: u_store.g_row[1].sram.macro.mem[addr][bit_index] = !u_store.g_row[1].sram.macro.mem[addr][bit_index];
      2: u_store.g_row[2].sram.macro.mem[addr][bit_index] = !u_store.g_row[2].sram.macro.mem[addr][bit_index];
      3: u_store.g_row[3].sram.macro.mem[addr][bit_index] = !u_store.g_row[3].sram.macro.mem[addr][bit_index];
      4: u_store.g_row[4].sram.macro.mem[addr][bit_index] = !u_store.g_row[4].sram.macro.mem[addr][bit_index];
      default: u_store.g_row[5].sram.macro.mem[addr][bit_index] = !u_store.g_row[5].sram.macro.mem[addr][bit_index];
    endcase
  endtask

  task automatic bist_op(logic write, logic value, logic check, int addr);
    bist_ce = 1'b1;
    bist_we = write;
    bist_wdata = value;
    bist_check = check;
    bist_expect = value;
    bist_addr = 8'(addr);
    wait_cycles(1);
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
  endtask

  task automatic bist_pass(bit down, int reads, logic read_value, int writes, logic write_value);
    for (int count = 0; count < 64; count++) begin
      int addr;
      addr = down ? 63 - count : count;
      if (reads != 0) begin
        bist_op(1'b0, read_value, 1'b1, addr);
      end
      if (writes != 0) begin
        bist_op(1'b1, write_value, 1'b0, addr);
      end
    end
  endtask

  task automatic check_macros(logic value, int skip_row, int skip_addr);
    for (int row = 0; row < 6; row++) begin
      for (int addr = 0; addr < 64; addr++) begin
        if (!(row == skip_row && addr == skip_addr) && macro_word(row, addr) != {256{value}}) begin
          fail($sformatf("BIST write missed row %0d word %0d", row, addr));
        end
      end
    end
  endtask

  task automatic drain(string phase);
    int waited;
    waited = 0;
    while (!(source_q.size() == 0 && !s_axis_tvalid && expect_tag_q.size() == 0
             && ingest_idle && store_idle && crossbar_idle)) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s did not drain: %0d snapshots outstanding", phase, expect_tag_q.size()));
        $fatal(1, "timeout");
      end
    end
    wait_cycles(4);
    $display("%-12s done at cycle %0d: %0d snapshots checked, %0d framing errors", phase, cycle,
             snapshots_checked, framing_seen);
  endtask

  task automatic wait_taken(string phase);
    int waited;
    waited = 0;
    while (source_q.size() != 0 || s_axis_tvalid) begin
      wait_cycles(1);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("%s: %0d beats never taken", phase, source_q.size()));
        $fatal(1, "timeout");
      end
    end
  endtask

  task automatic set_config(logic [6:0] value);
    {cfg_depth_m1, cfg_weight} = value;
  endtask

  // presetn asserted between clock edges
  task automatic apb_reset(int length);
    repeat ($urandom_range(7, 1)) begin
      #1;
    end
    presetn = 1'b0;
    wait_cycles(length);
    presetn = 1'b1;
  endtask

  // Lane tags of a directed phase against the list it expects
  logic [13:0] expected_tags [$];

  function automatic void expect_tags(logic [6:0] config_value, logic [6:0] user, int count);
    for (int index = 0; index < count; index++) begin
      expected_tags.push_back({config_value, user});
    end
  endfunction

  function automatic void compare_tags(string phase);
    int mismatches;
    mismatches = 0;
    if (recorded_tags.size() != expected_tags.size()) begin
      fail($sformatf("%s: %0d snapshots on the lanes, %0d expected", phase, recorded_tags.size(), expected_tags.size()));
    end
    for (int index = 0; index < recorded_tags.size() && index < expected_tags.size(); index++) begin
      if (recorded_tags[index] != expected_tags[index]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("%s: snapshot %0d tagged config %h user %h, expected config %h user %h", phase, index,
                         recorded_tags[index][13:7], recorded_tags[index][6:0], expected_tags[index][13:7],
                         expected_tags[index][6:0]));
        end
      end
    end
    if (mismatches > 5) begin
      fail($sformatf("%s: %0d snapshots tagged wrongly in all", phase, mismatches));
    end
    recorded_tags.delete();
    expected_tags.delete();
  endfunction

  // Hold to each idle, then release
  task automatic hold_once(int settle);
    int waited;
    hold_request = 1'b1;
    wait_cycles(1);
    waited = 0;
    while (!(ingest_idle && store_idle && crossbar_idle)) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000) begin
        fail("no idle under a hold");
        $fatal(1, "timeout");
      end
    end
    if (model_count != 0 || model_dropping) begin
      fail("hold stopped the stream inside a snapshot");
    end
    for (int count = 0; count < settle; count++) begin
      wait_cycles(1);
      if (!(ingest_idle && store_idle && crossbar_idle) || row_valid || lane_valid) begin
        fail("activity under a hold after idle");
      end
    end
    hold_request = 1'b0;
  endtask

  // Test sequence
  initial begin
    int unused_seed;
    unused_seed = $urandom(SEED);
    $display("sample path bench, LANES = %0d, column latency %0d", LANES, COLUMN_LATENCY);

    // Reset, then TREADY held low until a configuration has crossed
    wait_cycles(16);
    rst_n = 1'b1;
    send_band(6'd1, 4, 0);
    wait_cycles(40);
    if (beats_taken != 0) begin
      fail("beats taken before cfg_valid");
    end
    config_written = 1'b1;
    drain("config");

    // Full-rate traffic, bands of 1 to 20 snapshots with wandering configuration, a
    // quarter of them left open except the last
    config_wander = 1'b1;
    for (int band = 0; band < 60; band++) begin
      send_band(6'($urandom_range(63)), $urandom_range(20, 1), 0, band == 59 || $urandom_range(3) != 0);
    end
    drain("full rate");

    // Band rules: another UE opens a band without an end of band and takes the
    // configuration of the time, snapshots of the open UE keep the band's configuration,
    // and bad snapshots that would open a band leave it as it was
    gap_percent = 0;
    config_wander = 1'b0;
    record_tags = 1'b1;
    set_config(7'h23);
    send_band(6'd5, 3, 0, 1'b0);
    wait_taken("band rules");
    set_config(7'h4A);
    send_band(6'd5, 1, 0, 1'b0);
    send_band(6'd6, 2, 0, 1'b0);
    wait_taken("band rules");
    set_config(7'h71);
    send_snapshot(6'd7, 1'b0, EARLY, 3);
    send_snapshot(6'd8, 1'b0, CHANGE, 4);
    send_snapshot(6'd7, 1'b0, LATE, 8);
    send_band(6'd6, 2, 0);
    send_band(6'd6, 2, 0);
    expect_tags(7'h23, 7'h05, 4);
    expect_tags(7'h4A, 7'h06, 3);
    expect_tags(7'h4A, 7'h46, 1);
    expect_tags(7'h71, 7'h06, 1);
    expect_tags(7'h71, 7'h46, 1);
    drain("band rules");
    compare_tags("band rules");

    // Band limit: the snapshot after 3,276 good ones of one UE opens a band. The bad
    // snapshots in between do not count.
    set_config(7'h3C);
    for (int snapshot = 0; snapshot < BAND_LIMIT - 1; snapshot++) begin
      if (snapshot % 800 == 400) begin
        send_snapshot(6'd11, 1'b0, EARLY, 2);
      end
      send_snapshot(6'd11, 1'b0, GOOD, 0);
    end
    wait_taken("band limit");
    set_config(7'h55);
    send_band(6'd11, 3, 0);
    expect_tags(7'h3C, 7'h0B, BAND_LIMIT);
    expect_tags(7'h55, 7'h0B, 1);
    expect_tags(7'h55, 7'h4B, 1);
    drain("band limit");
    compare_tags("band limit");
    record_tags = 1'b0;

    // Framing errors with gaps, APB resets and a slow hand-over
    config_wander = 1'b1;
    gap_percent = 20;
    release_delay_max = 40;
    for (int band = 0; band < 40; band++) begin
      send_band(6'($urandom_range(63)), $urandom_range(8, 1), 35, $urandom_range(3) != 0);
      if (band % 7 == 3) begin
        wait_cycles($urandom_range(30, 5));
        apb_reset($urandom_range(12, 3));
      end
    end
    for (int count = 1; count <= 5; count++) begin
      send_snapshot(6'd9, 1'b0, EARLY, count);
    end
    for (int count = 7; count <= 9; count++) begin
      send_snapshot(6'd9, 1'b0, LATE, count);
    end
    for (int count = 2; count <= 6; count++) begin
      send_snapshot(6'd9, 1'b0, CHANGE, count);
    end
    send_band(6'd9, 3, 0);
    drain("framing");
    if (beats_after_alive == 0) begin
      fail("no beat taken at the edge after apb_alive fell");
    end

    // Full store: an end-of-band snapshot waits for a taken hand-over register
    gap_percent = 0;
    release_delay_max = 4;
    config_wander = 1'b0;
    handover_block = 1'b1;
    send_band(6'd2, 2, 0);
    send_band(6'd3, 1, 0);
    send_band(6'd4, 100, 10);
    wait_cycles(1500);
    if (reserved_max != 64 || full_cycles < 100) begin
      fail($sformatf("store never filled: %0d slots at most", reserved_max));
    end
    handover_block = 1'b0;
    drain("full store");

    // BIST holds at random points of a framed stream
    gap_percent = 10;
    config_wander = 1'b1;
    for (int band = 0; band < 16; band++) begin
      send_band(6'($urandom_range(63)), $urandom_range(6, 1), 15);
    end
    for (int count = 0; count < 24; count++) begin
      wait_cycles($urandom_range(40, 1));
      hold_once($urandom_range(20, 1));
    end
    drain("hold");

    // BIST bus: March C- on all six macros, then a corrupted word in each macro
    bist_active = 1'b1;
    wait_cycles(2);
    bist_pass(1'b0, 0, 1'b0, 1, 1'b0);
    wait_cycles(3);
    check_macros(1'b0, -1, -1);
    bist_pass(1'b0, 1, 1'b0, 1, 1'b1);
    wait_cycles(3);
    check_macros(1'b1, -1, -1);
    bist_pass(1'b0, 1, 1'b1, 1, 1'b0);
    bist_pass(1'b1, 1, 1'b0, 1, 1'b1);
    bist_pass(1'b1, 1, 1'b1, 1, 1'b0);
    bist_pass(1'b0, 1, 1'b0, 0, 1'b0);
    wait_cycles(8);
    for (int row = 0; row < 6; row++) begin
      if (bist_errors_seen[row] != 0) begin
        fail($sformatf("bist_error[%0d] on a good macro", row));
      end
    end
    for (int trial = 0; trial < 12; trial++) begin
      int row;
      int addr;
      int bit_index;
      int seen [6];
      logic value;
      row = trial % 6;
      addr = $urandom_range(63);
      bit_index = CORRUPT_BIT[trial];
      value = trial >= 6;
      seen = bist_errors_seen;
      bist_pass(1'b0, 0, 1'b0, 1, value);
      wait_cycles(3);
      flip_bit(row, addr, bit_index);
      check_macros(value, row, addr);
      bist_op(1'b0, value, 1'b0, addr);
      bist_pass(1'b0, 1, value, 0, 1'b0);
      wait_cycles(8);
      for (int other = 0; other < 6; other++) begin
        if (bist_errors_seen[other] - seen[other] != (other == row ? 1 : 0)) begin
          fail($sformatf("corrupt bit %0d of row %0d word %0d: %0d errors on row %0d", bit_index, row, addr,
                         bist_errors_seen[other] - seen[other], other));
        end
      end
    end
    bist_active = 1'b0;
    wait_cycles(4);
    $display("bist         done at cycle %0d: errors per macro %p", cycle, bist_errors_seen);

    // Traffic after BIST
    gap_percent = 0;
    for (int band = 0; band < 8; band++) begin
      send_band(6'($urandom_range(63)), $urandom_range(12, 1), 0);
    end
    drain("after bist");

    // Totals
    if (framing_seen != expected_errors) begin
      fail($sformatf("%0d framing errors, expected %0d", framing_seen, expected_errors));
    end
    if (snapshots_checked != good_snapshots) begin
      fail($sformatf("%0d snapshots on the lanes, %0d sent", snapshots_checked, good_snapshots));
    end
    if (reserved != 0 || store_full) begin
      fail($sformatf("%0d slots still reserved", reserved));
    end
    if (collisions == 0) begin
      fail("no read met a write");
    end
    $display("totals: %0d beats, %0d snapshots, %0d lane words, %0d framing errors, %0d read/write collisions",
             beats_taken, snapshots_checked, words_checked, framing_seen, collisions);
    $display("totals: %0d slots at most, %0d cycles full, %0d hand-over wait cycles", reserved_max, full_cycles,
             handover_waits);
    $display("totals: %0d bands opened over an open one, %0d beats taken at the edge after apb_alive fell",
             bands_replaced, beats_after_alive);
    $display("latency: last beat taken to row_valid %0d cycles, commit at the store to first lane word %0d cycles",
             ingest_latency, store_latency);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end
endmodule

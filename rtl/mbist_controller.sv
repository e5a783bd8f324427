// Memory BIST controller. A rising edge of the synchronized run bit clears the
// status and asks the ingest to hold. Once the core has been idle for a few
// cycles, March C- runs on the six row SRAMs together and then on the three
// average SRAMs together, one operation a cycle with solid data. The wrappers
// report a failing read five cycles after it, so the controller waits for the
// last report, then clears the valid mask, returns the macros and holds the
// result until the next start.
module mbist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       bist_run,
  input  logic       core_idle,
  output logic       hold_request,
  output logic       bist_active,
  output logic       bist_ce_row,
  output logic       bist_ce_avg,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_wdata,
  output logic       bist_check,
  output logic       bist_expect,
  input  logic [8:0] bist_error,
  output logic       bist_clear,
  output logic       bist_done,
  output logic       bist_pass,
  output logic       bist_fail,
  output logic [8:0] bist_fail_mask
);

  localparam logic [7:0] ROW_LAST = 8'd63;
  localparam logic [7:0] AVERAGE_LAST = 8'd255;
  localparam int ERROR_LATENCY = 5;
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    FLUSH
  } state_t;

  state_t     state;
  logic       run_level;
  logic       run_previous;
  logic       start;
  logic [2:0] settle_count;
  logic [2:0] flush_count;
  logic       average_group;
  logic [2:0] element;
  logic       write_phase;
  logic [7:0] address;
  logic [7:0] group_last;
  logic       descending;
  logic       write_operation;
  logic       address_done;
  logic       element_done;
  logic [8:0] mask_next;

  // Start edge
  sync_bit run_sync (
    .clk(clk),
    .d(bist_run),
    .q(run_level)
  );

  // The previous level follows the run bit during rst_n as well, so a run bit
  // that is high across a core reset gives no edge afterwards.
  always_ff @(posedge clk) begin
    run_previous <= run_level;
  end

  assign start = run_level && !run_previous;

  // March C- sequence
  assign group_last = average_group ? AVERAGE_LAST : ROW_LAST;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_operation = (element == 3'd0) || ((element != 3'd5) && write_phase);
  assign address_done = (element == 3'd0) || (element == 3'd5) || write_phase;
  assign element_done = address_done && (address == (descending ? 8'd0 : group_last));

  // BIST bus
  assign hold_request = state != IDLE;
  assign bist_active = (state == MARCH) || (state == FLUSH);
  assign bist_ce_row = (state == MARCH) && !average_group;
  assign bist_ce_avg = (state == MARCH) && average_group;
  assign bist_we = (state == MARCH) && write_operation;
  assign bist_check = (state == MARCH) && !write_operation;
  assign bist_addr = address;
  assign bist_wdata = (element == 3'd1) || (element == 3'd3);
  assign bist_expect = (element == 3'd2) || (element == 3'd4);

  assign mask_next = bist_fail_mask | bist_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      flush_count <= '0;
      average_group <= 1'b0;
      element <= '0;
      write_phase <= 1'b0;
      address <= '0;
      bist_clear <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_mask <= '0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            settle_count <= '0;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
            bist_fail <= 1'b0;
            bist_fail_mask <= '0;
          end
        end

        // The ingest can still take a beat in the cycles after hold_request
        // rises, so the core must stay idle for SETTLE_CYCLES first.
        DRAIN: begin
          if (!core_idle) begin
            settle_count <= '0;
          end else if (settle_count != 3'(SETTLE_CYCLES - 1)) begin
            settle_count <= settle_count + 3'd1;
          end else begin
            state <= MARCH;
            average_group <= 1'b0;
            element <= '0;
            write_phase <= 1'b0;
            address <= '0;
          end
        end

        MARCH: begin
          bist_fail_mask <= mask_next;
          if (!address_done) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? group_last : 8'd0;
            end else if (!average_group) begin
              average_group <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= FLUSH;
              flush_count <= '0;
            end
          end
        end

        // Collect the errors of the last reads
        FLUSH: begin
          bist_fail_mask <= mask_next;
          if (flush_count != 3'(ERROR_LATENCY - 1)) begin
            flush_count <= flush_count + 3'd1;
          end else begin
            state <= IDLE;
            bist_clear <= 1'b1;
            bist_done <= 1'b1;
            bist_pass <= mask_next == '0;
            bist_fail <= mask_next != '0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule

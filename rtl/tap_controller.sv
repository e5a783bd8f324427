// IEEE 1149.1 test access port with a 4-bit instruction register. Besides
// IDCODE and BYPASS it has BIST_CTRL, whose one bit is the BIST run bit, and
// BIST_STATUS, which reads a TCK-side copy of the result held in the core clock
// domain. Apart from the done synchronizer, every flip-flop is reset directly by trst_n, so
// the first TCK edge after its release already moves the state machine. TDO
// and the BIST_CTRL update register change on the falling edge.
module tap_controller (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  output logic       bist_run,
  input  logic       bist_done,
  input  logic       bist_pass,
  input  logic       bist_fail,
  input  logic [8:0] bist_fail_mask
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0BEA_5001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic [31:0] capture_value;
  logic [31:0] shift_value;
  logic        run_bit;
  logic        start_pending;
  logic        done_seen;
  logic        status_ready;
  logic        update_control;

  // State machine
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tap_state_t'(tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE: state_next = tap_state_t'(tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE);
      SELECT_DR_SCAN: state_next = tap_state_t'(tap_tms ? SELECT_IR_SCAN : CAPTURE_DR);
      CAPTURE_DR: state_next = tap_state_t'(tap_tms ? EXIT1_DR : SHIFT_DR);
      SHIFT_DR: state_next = tap_state_t'(tap_tms ? EXIT1_DR : SHIFT_DR);
      EXIT1_DR: state_next = tap_state_t'(tap_tms ? UPDATE_DR : PAUSE_DR);
      PAUSE_DR: state_next = tap_state_t'(tap_tms ? EXIT2_DR : PAUSE_DR);
      EXIT2_DR: state_next = tap_state_t'(tap_tms ? UPDATE_DR : SHIFT_DR);
      UPDATE_DR: state_next = tap_state_t'(tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE);
      SELECT_IR_SCAN: state_next = tap_state_t'(tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR: state_next = tap_state_t'(tap_tms ? EXIT1_IR : SHIFT_IR);
      SHIFT_IR: state_next = tap_state_t'(tap_tms ? EXIT1_IR : SHIFT_IR);
      EXIT1_IR: state_next = tap_state_t'(tap_tms ? UPDATE_IR : PAUSE_IR);
      PAUSE_IR: state_next = tap_state_t'(tap_tms ? EXIT2_IR : PAUSE_IR);
      EXIT2_IR: state_next = tap_state_t'(tap_tms ? UPDATE_IR : SHIFT_IR);
      UPDATE_IR: state_next = tap_state_t'(tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE);
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR: instruction_shift <= IR_CAPTURE;
        SHIFT_IR: instruction_shift <= {tap_tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // BIST status from the core clock domain
  sync_bit done_sync (
    .clk(tck),
    .d(bist_done),
    .q(done_seen)
  );

  assign update_control = (state == UPDATE_DR) && (instruction == BIST_CTRL);

  // Right after a start the core may not have cleared done yet as seen here,
  // while pass, fail and the mask are already cleared. The status therefore
  // reads as not done from the start until the synchronized done has fallen.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
    end else if (update_control && data_shift[0] && !run_bit) begin
      start_pending <= 1'b1;
    end else if (!done_seen) begin
      start_pending <= 1'b0;
    end
  end

  // Status copy
  // The copy is taken at the first edge that sees done, and is offered only once the
  // synchronized done has stayed high for two edges after it. A reset of the core clears
  // done and the status at one clk edge, so a copy that overlapped the clear is never
  // shown, and a capture returns the status from before the reset whole, or zero.
  logic [1:0]  status_age_q;
  logic [10:0] status_copy_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_age_q <= '0;
      status_copy_q <= '0;
    end else if (!done_seen) begin
      status_age_q <= '0;
    end else if (status_age_q != 2'd3) begin
      status_age_q <= status_age_q + 2'd1;
      if (status_age_q == 2'd0) begin
        status_copy_q <= {bist_fail_mask, bist_fail, bist_pass};
      end
    end
  end

  assign status_ready = done_seen && status_age_q == 2'd3 && !start_pending;

  // Data registers share one shift register of the selected length
  always_comb begin
    case (instruction)
      IDCODE: capture_value = IDCODE_VALUE;
      BIST_CTRL: capture_value = {31'd0, run_bit};
      BIST_STATUS: capture_value = status_ready ? {20'd0, status_copy_q, 1'b1} : '0;
      default: capture_value = '0;
    endcase
  end

  always_comb begin
    case (instruction)
      IDCODE: shift_value = {tap_tdi, data_shift[31:1]};
      BIST_STATUS: shift_value = {20'd0, tap_tdi, data_shift[11:1]};
      default: shift_value = {31'd0, tap_tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      data_shift <= shift_value;
    end
  end

  // Run bit, updated on the falling edge in Update-DR as the standard has it
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_bit <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run_bit <= 1'b0;
    end else if (update_control) begin
      run_bit <= data_shift[0];
    end
  end

  assign bist_run = run_bit;

  // TDO changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule

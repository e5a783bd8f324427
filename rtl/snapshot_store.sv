// Snapshot store of 64 slots, each one word in each of the six row SRAMs.
// Rows from the column module are written at the write pointer, which moves on to the
// next slot with each commit. A slot is reserved from snapshot_start until it is read
// or its snapshot aborted, and becomes readable once its row 5 write is in the macro.
// Reads are spaced so that each snapshot reaches the read registers right after the
// crossbar has taken the last step of the one before.
module snapshot_store #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          row_valid,
  input  logic [239:0]  row_data,
  input  logic [19:0]   row_side,
  input  logic          snapshot_start,
  output logic          store_full,
  output logic          read_valid,
  output logic [1439:0] read_data,
  output logic [13:0]   read_tag,
  input  logic          read_taken,
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_wdata,
  input  logic          bist_check,
  input  logic          bist_expect,
  output logic [5:0]    bist_error,
  output logic          idle
);
  localparam int STEPS = 10 / LANES;
  localparam int SLOTS = 64;
  // The next read goes out READ_GAP + 1 cycles after read_taken, two cycles before
  // the last step, and its data reaches the read registers right after that step.
  localparam int READ_GAP = STEPS - 4;

  // Row sideband
  logic       side_commit;
  logic       side_abort;
  logic [2:0] side_index;
  logic [13:0] side_tag;

  assign side_commit = row_side[18];
  assign side_abort = row_side[17];
  assign side_index = row_side[16:14];
  assign side_tag = row_side[13:0];

  // Slot pointers
  logic [5:0] write_slot_q;
  logic [5:0] read_slot_q;
  logic       commit;
  logic       abort;
  logic       read_issue;

  assign commit = row_valid && side_commit;
  assign abort = row_valid && side_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      read_slot_q <= '0;
    end else begin
      if (commit) begin
        write_slot_q <= write_slot_q + 6'd1;
      end
      if (read_issue) begin
        read_slot_q <= read_slot_q + 6'd1;
      end
    end
  end

  // Reservations and readable slots
  logic [6:0] reserved_q;
  logic [6:0] reserved_next;
  logic [6:0] stored_q;
  logic [6:0] stored_next;
  logic       store_full_q;
  logic       stored_any_q;
  logic [5:0] write_done;

  assign reserved_next = reserved_q + 7'(snapshot_start) - 7'(abort) - 7'(read_issue);
  assign stored_next = stored_q + 7'(write_done[5]) - 7'(read_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      stored_q <= '0;
      store_full_q <= 1'b0;
      stored_any_q <= 1'b0;
    end else begin
      reserved_q <= reserved_next;
      stored_q <= stored_next;
      store_full_q <= reserved_next == 7'(SLOTS);
      stored_any_q <= stored_next != '0;
    end
  end

  // Read scheduling
  logic       outstanding_q;
  logic [3:0] gap_q;
  logic [2:0] issue_q;

  assign read_issue = stored_any_q && !outstanding_q && gap_q == '0 && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 1'b0;
      gap_q <= '0;
      issue_q <= '0;
    end else begin
      if (read_issue) begin
        outstanding_q <= 1'b1;
      end else if (read_taken) begin
        outstanding_q <= 1'b0;
      end
      if (read_taken) begin
        gap_q <= 4'(READ_GAP);
      end else if (gap_q != '0) begin
        gap_q <= gap_q - 4'd1;
      end
      issue_q <= {issue_q[1:0], read_issue};
    end
  end

  // Row SRAMs
  logic [5:0] row_idle;
  logic [13:0] row_tag [6];

  for (genvar row = 0; row < 6; row++) begin : g_row
    logic write_valid;

    assign write_valid = row_valid && !side_abort && side_index == 3'(row);

    row_sram #(
      .TAGGED (row == 0)
    ) sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write_valid (write_valid),
      .write_addr  (write_slot_q),
      .write_data  (row_data),
      .write_tag   (side_tag),
      .write_done  (write_done[row]),
      .read_valid  (read_issue),
      .read_addr   (read_slot_q),
      .read_data   (read_data[240*row +: 240]),
      .read_tag    (row_tag[row]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_error  (bist_error[row]),
      .idle        (row_idle[row])
    );
  end

  // Outputs
  assign store_full = store_full_q;
  assign read_valid = issue_q[2];
  assign read_tag = row_tag[0];
  assign idle = reserved_q == '0 && !outstanding_q && &row_idle;
endmodule

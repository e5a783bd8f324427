// BIST side of one SRAM wrapper: the request is registered, performed a cycle
// later, and a failing checked read raises bist_error five cycles after the
// request. Faults are set by the testbench.
`timescale 1ps/1ps

module mbist_macro_model #(
  parameter int WORDS = 64,
  parameter int WIDTH = 8
) (
  input  logic       clk,
  input  logic       bist_active,
  input  logic       bist_ce,
  input  logic       bist_we,
  input  logic [7:0] bist_addr,
  input  logic       bist_wdata,
  input  logic       bist_check,
  input  logic       bist_expect,
  output logic       bist_error,
  input  int         fault_kind,
  input  int         fault_address,
  input  int         fault_victim,
  input  int         fault_bit,
  input  logic       fault_value,
  input  logic       clear_counts
);

  // Fault kinds
  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int LAST_READ = 2;
  localparam int TRANSITION = 3;
  localparam int COUPLING = 4;

  int         reads [WORDS];
  logic [WIDTH-1:0] memory [WORDS];

  logic       request_valid = 1'b0;
  logic       request_we;
  logic [7:0] request_addr;
  logic       request_wdata;
  logic       request_check;
  logic       request_expect;
  logic [2:0] mismatch_pipe = '0;
  int         requests = 0;

  initial begin
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = WIDTH'($urandom());
    end
    bist_error = 1'b0;
  end

  always @(posedge clear_counts) begin
    for (int word = 0; word < WORDS; word++) begin
      reads[word] = 0;
    end
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] word;
    logic             mismatch;
    mismatch = 1'b0;
    if (request_valid) begin
      requests++;
      if (request_we) begin
        word = {WIDTH{request_wdata}};
        if ((fault_kind == TRANSITION) && (request_addr == 8'(fault_address)) && !memory[fault_address][fault_bit]) begin
          word[fault_bit] = 1'b0;
        end
        if ((fault_kind == COUPLING) && (request_addr == 8'(fault_address)) && (word[fault_bit] != memory[fault_address][fault_bit])) begin
          memory[fault_victim][fault_bit] = !memory[fault_victim][fault_bit];
        end
        memory[request_addr] = word;
      end else begin
        word = memory[request_addr];
        reads[request_addr]++;
        if ((fault_kind == STUCK) && (request_addr == 8'(fault_address))) begin
          word[fault_bit] = fault_value;
        end
        if ((fault_kind == LAST_READ) && (request_addr == 8'(fault_address)) && (reads[request_addr] == 5)) begin
          word[fault_bit] = !word[fault_bit];
        end
        mismatch = request_check && (word != {WIDTH{request_expect}});
      end
    end
    mismatch_pipe <= {mismatch_pipe[1:0], mismatch};
    bist_error <= mismatch_pipe[2];
    request_valid <= bist_active && bist_ce;
    request_we <= bist_we;
    request_addr <= bist_addr;
    request_wdata <= bist_wdata;
    request_check <= bist_check;
    request_expect <= bist_expect;
  end

endmodule

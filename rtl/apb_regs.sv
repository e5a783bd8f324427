// APB completer with the ID, CONFIG and STATUS registers, zero wait states
module apb_regs (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [6:0]  cfg_word,
  input  logic [31:0] status_word
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h4253_0100;
  localparam logic [3:0] WEIGHT_RESET = 4'd4;
  localparam logic [2:0] DEPTH_RESET = 3'd7;

  logic        access;
  logic        select_id;
  logic        select_config;
  logic        select_status;
  logic        error;
  logic [3:0]  weight;
  logic [2:0]  depth_m1;
  logic [31:0] read_value;

  // Decode
  assign access = apb_psel && apb_penable;
  assign select_id = apb_paddr == ID_ADDRESS;
  assign select_config = apb_paddr == CONFIG_ADDRESS;
  assign select_status = apb_paddr == STATUS_ADDRESS;
  assign error = !(select_config || (!apb_pwrite && (select_id || select_status)));

  // CONFIG
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      weight <= WEIGHT_RESET;
      depth_m1 <= DEPTH_RESET;
    end else if (access && apb_pwrite && select_config) begin
      weight <= apb_pwdata[3:0];
      depth_m1 <= apb_pwdata[10:8];
    end
  end

  assign cfg_word = {depth_m1, weight};

  // Read data and response
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end else if (select_config) begin
      read_value = {21'd0, depth_m1, 4'd0, weight};
    end else if (select_status) begin
      read_value = status_word;
    end
  end

  assign apb_prdata = (access && !apb_pwrite && !error) ? read_value : '0;
  assign apb_pready = prst_n;
  assign apb_pslverr = access && error;

endmodule

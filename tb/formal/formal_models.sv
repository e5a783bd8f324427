// Cells and SRAM macros for the mutant proofs, the macro contents left free

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// Pins of a macro, cut out of the design by expose -evert
(* blackbox *)
module average_macro_pins (
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] read_value
);
endmodule

(* blackbox *)
module row_macro_pins (
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] read_value
);
endmodule

// The output register behaves as the bench's model: a read loads it and
// nothing else changes it. The word read is whatever the cut gives, the same
// in both designs. Address and data count only where the macro uses them, and
// the macro clock is left out of the pins because it is the core clock gated
// by ce_in, which the pins already carry.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] read_value;

  average_macro_pins pins (
    .ce(ce_in),
    .we(ce_in && we_in),
    .addr(ce_in ? addr_in : 8'd0),
    .wdata(ce_in && we_in ? wd_in : 128'd0),
    .read_value(read_value)
  );

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_value;
    end
  end
endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [255:0] read_value;

  row_macro_pins pins (
    .ce(ce_in),
    .we(ce_in && we_in),
    .addr(ce_in ? addr_in : 6'd0),
    .wdata(ce_in && we_in ? wd_in : 256'd0),
    .read_value(read_value)
  );

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_value;
    end
  end
endmodule

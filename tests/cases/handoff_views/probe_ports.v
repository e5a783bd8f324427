module beam_selector (clk, m_axis_tvalid, s_axis_tvalid);
  input clk;
  output m_axis_tvalid;
  input s_axis_tvalid;
endmodule

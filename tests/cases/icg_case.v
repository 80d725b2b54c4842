// One register behind a clock gate, for the clock-gate case in a plain timer

module icg_case (clk, en, se, d, q);
  input clk, en, se, d;
  output q;
  wire clk_buf, gclk, qn;

  BUFx4_ASAP7_75t_L u_clk_buf (.A(clk), .Y(clk_buf));
  ICGx2_ASAP7_75t_L u_icg (.CLK(clk_buf), .ENA(en), .SE(se), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(gclk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_L u_out (.A(qn), .Y(q));
endmodule

// the same with the test enable tied high by a cell, the se port left open
module icg_case_tie (clk, en, se, d, q);
  input clk, en, se, d;
  output q;
  wire clk_buf, gclk, qn, tie;

  TIEHIx1_ASAP7_75t_L u_tie (.H(tie));
  BUFx4_ASAP7_75t_L u_clk_buf (.A(clk), .Y(clk_buf));
  ICGx2_ASAP7_75t_L u_icg (.CLK(clk_buf), .ENA(en), .SE(tie), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(gclk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_L u_out (.A(qn), .Y(q));
endmodule

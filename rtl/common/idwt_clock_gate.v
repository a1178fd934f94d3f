// Clock gate wrapper
module idwt_clock_gate (
  input clk,
  input enable,
  input scan_en,
  output gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule

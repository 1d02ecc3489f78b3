// Integrated clock gate; test_mode forces the clock on
module clock_gate (
  input  clk,
  input  enable,
  input  test_mode,
  output gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (test_mode),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule

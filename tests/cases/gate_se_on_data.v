// Broken case for make gate-test-enable-case: a clock gate's test enable on a data net
module ttsw_slice (core_clk, test_mode, load, data, q);
  input core_clk;
  input test_mode;
  input load;
  input data;
  output q;
  wire gated;
  ICGx1_ASAP7_75t_L gate (
    .GCLK(gated),
    .CLK(core_clk),
    .ENA(load),
    .SE(data)
  );
  DFFHQNx1_ASAP7_75t_L flop (
    .QN(q),
    .CLK(gated),
    .D(data)
  );
endmodule

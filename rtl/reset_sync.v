// Asynchronous assert, synchronous release; bypassed in test mode
module reset_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test-mode bypass
  // The raw reset passes a gate of its own that test_mode holds at 0 in normal operation,
  // so that it reaches no register but the two stages. Synthesis had merged a plain mux
  // into one complex gate, through which the raw reset reached every register of the
  // domain. While rst_in_n is low both stages are cleared, so the OR gives the same
  // output as a mux.
  wire bypass_n;

  AND2x2_ASAP7_75t_R u_bypass (.A(test_mode), .B(rst_in_n), .Y(bypass_n));
  OR2x2_ASAP7_75t_R  u_release (.A(bypass_n), .B(stage2), .Y(rst_out_n));

endmodule

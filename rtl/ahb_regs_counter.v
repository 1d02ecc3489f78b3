// Event counter on its own gated clock, cleared by a register write
module ahb_regs_counter (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         event_pulse,
  input         clear,
  output [31:0] count
);

  wire       gated_clock;
  reg [31:0] count_q;
  reg        low_full;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (event_pulse | clear | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gated_clock)
  );

  // low_full always equals (count_q[15:0] == 16'hFFFF). It is set one step early, so the
  // upper half never waits on the carry out of the lower half.
  always @(posedge gated_clock) begin
    if (!rst_n || clear) begin
      count_q  <= 32'd0;
      low_full <= 1'b0;
    end else begin
      count_q[15:0]  <= count_q[15:0] + 16'd1;
      count_q[31:16] <= count_q[31:16] + {15'd0, low_full};
      low_full       <= (count_q[15:0] == 16'hFFFE);
    end
  end

  assign count = count_q;

endmodule

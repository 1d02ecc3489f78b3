// Configuration register on its own gated clock
module ahb_regs_field #(
  parameter              WIDTH       = 32,
  parameter [WIDTH-1:0]  RESET_VALUE = {WIDTH{1'b0}}
) (
  input              clk,
  input              rst_n,
  input              test_mode,
  input              write,
  input  [WIDTH-1:0] wdata,
  output [WIDTH-1:0] value
);

  wire            gated_clock;
  reg [WIDTH-1:0] value_q;

  // The gate must stay open during reset, because the reset is synchronous.
  clock_gate u_gate (
    .clk       (clk),
    .enable    (write | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gated_clock)
  );

  always @(posedge gated_clock) begin
    if (!rst_n) begin
      value_q <= RESET_VALUE;
    end else begin
      value_q <= wdata;
    end
  end

  assign value = value_q;

endmodule

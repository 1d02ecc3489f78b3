// Round-robin arbiter with a one-hot grant, searching from just above the last winner
module page_alloc_arbiter #(
  parameter N = 5
) (
  input          clk,
  input          rst_n,
  input  [N-1:0] request,
  input          advance,
  output [N-1:0] grant
);

  localparam [N-1:0] ONE = {{(N-1){1'b0}}, 1'b1};

  reg  [N-1:0] above_last;

  wire [N-1:0] upper = request & above_last;
  wire [N-1:0] upper_first = upper & (~upper + ONE);
  wire [N-1:0] lowest_first = request & (~request + ONE);
  wire [N-1:0] through_grant = {grant[N-2:0], 1'b0} - ONE;

  assign grant = (|upper) ? upper_first : lowest_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      above_last <= {N{1'b1}};
    end else if (advance) begin
      above_last <= ~through_grant;
    end
  end

endmodule

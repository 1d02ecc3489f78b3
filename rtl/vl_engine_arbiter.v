// Four-way round-robin arbiter, the last winner goes to the back
module vl_engine_arbiter (
  input        clk,
  input        rst_n,
  input  [3:0] request,
  output [3:0] grant
);

  reg  [3:1] after_last;
  wire [3:0] upper;
  wire [3:0] candidates;

  assign upper      = request & {after_last, 1'b0};
  assign candidates = (|upper) ? upper : request;
  assign grant      = candidates & (~candidates + 4'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      after_last <= 3'd0;
    end else if (|request) begin
      after_last <= grant[2:0] | {grant[1:0], 1'b0} | {grant[0], 2'b0};
    end
  end

endmodule

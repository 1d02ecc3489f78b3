// Four-way round-robin arbiter over one of two request sets, the last winner goes to the back
module vl_engine_arbiter (
  input        clk,
  input        rst_n,
  input  [3:0] request,
  input  [3:0] request_alt,
  input        use_alt,
  output [3:0] grant
);

  reg  [3:1] after_last;
  wire [3:0] upper;
  wire [3:0] upper_alt;
  wire [3:0] candidates;
  wire [3:0] candidates_alt;
  wire [3:0] grant_main;
  wire [3:0] grant_alt;

  // Both sets are arbitrated side by side and use_alt picks the result late, because it
  // arrives after the requests.
  assign upper          = request & {after_last, 1'b0};
  assign upper_alt      = request_alt & {after_last, 1'b0};
  assign candidates     = (|upper) ? upper : request;
  assign candidates_alt = (|upper_alt) ? upper_alt : request_alt;
  assign grant_main     = candidates & (~candidates + 4'd1);
  assign grant_alt      = candidates_alt & (~candidates_alt + 4'd1);
  assign grant          = use_alt ? grant_alt : grant_main;

  always @(posedge clk) begin
    if (!rst_n) begin
      after_last <= 3'd0;
    end else if (|grant) begin
      after_last <= grant[2:0] | {grant[1:0], 1'b0} | {grant[0], 2'b0};
    end
  end

endmodule

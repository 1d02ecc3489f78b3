// Round-robin commit bus over the four lanes and ring ingress
module commit_arb (
  input         clk,
  input         rst_n,
  input  [4:0]  cm_valid,
  input  [24:0] cm_ports,
  input  [9:0]  cm_class,
  input  [49:0] cm_vl,
  input  [44:0] cm_first,
  input  [54:0] cm_len,
  output [4:0]  cm_ready,
  output        bus_valid,
  output [4:0]  bus_ports,
  output [1:0]  bus_class,
  output [9:0]  bus_vl,
  output [8:0]  bus_first,
  output [10:0] bus_len
);

  integer producer;

  reg  [4:0]  ready_q;
  reg  [4:0]  last_grant;
  reg         bus_valid_q;
  reg  [4:0]  bus_ports_q;
  reg  [1:0]  bus_class_q;
  reg  [9:0]  bus_vl_q;
  reg  [8:0]  bus_first_q;
  reg  [10:0] bus_len_q;

  // A producer still shows valid in its ready cycle, so it sits out that cycle.
  wire [4:0]  request = cm_valid & ~ready_q;

  // rotate priority past the last grant
  wire [4:0]  after_last = ~(last_grant | (last_grant - 5'd1));
  wire [4:0]  upper      = request & after_last;
  wire [4:0]  candidates = (|upper) ? upper : request;
  wire [4:0]  grant      = candidates & (~candidates + 5'd1);

  // selected descriptor
  reg  [4:0]  sel_ports;
  reg  [1:0]  sel_class;
  reg  [9:0]  sel_vl;
  reg  [8:0]  sel_first;
  reg  [10:0] sel_len;

  always @* begin
    sel_ports = 5'd0;
    sel_class = 2'd0;
    sel_vl    = 10'd0;
    sel_first = 9'd0;
    sel_len   = 11'd0;
    for (producer = 0; producer < 5; producer = producer + 1) begin
      if (grant[producer]) begin
        sel_ports = sel_ports | cm_ports[5*producer +: 5];
        sel_class = sel_class | cm_class[2*producer +: 2];
        sel_vl    = sel_vl    | cm_vl[10*producer +: 10];
        sel_first = sel_first | cm_first[9*producer +: 9];
        sel_len   = sel_len   | cm_len[11*producer +: 11];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 5'd0;
      last_grant  <= 5'b10000;
      bus_valid_q <= 1'b0;
    end else begin
      ready_q     <= grant;
      bus_valid_q <= |request;
      if (|request) begin
        last_grant <= grant;
      end
    end
  end

  always @(posedge clk) begin
    bus_ports_q <= sel_ports;
    bus_class_q <= sel_class;
    bus_vl_q    <= sel_vl;
    bus_first_q <= sel_first;
    bus_len_q   <= sel_len;
  end

  assign cm_ready  = ready_q;
  assign bus_valid = bus_valid_q;
  assign bus_ports = bus_ports_q;
  assign bus_class = bus_class_q;
  assign bus_vl    = bus_vl_q;
  assign bus_first = bus_first_q;
  assign bus_len   = bus_len_q;

endmodule

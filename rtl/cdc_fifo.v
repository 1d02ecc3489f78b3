// Dual-clock FIFO with Gray pointers. Storage is written in the write domain and read
// through a mux selected by the read pointer. A reset of either side holds both sides
// empty: each side raises a request on its own reset, and the faster side keeps it up
// until the slower side has seen it, because a short reset of a fast clock can fall
// between two edges of a slow one. The slower side's reset always outlasts two edges of
// the faster clock, so it drops its request as soon as its own reset ends and takes data
// from its first cycle.
module cdc_fifo #(
  parameter WIDTH           = 37,
  parameter ADDR_BITS       = 3,
  parameter WRITE_WAITS_ACK = 1,
  parameter READ_WAITS_ACK  = 1
) (
  input              wclk,
  input              wrst_n,
  input              wr_en,
  input  [WIDTH-1:0] wr_data,
  output             wr_full,
  output             wr_peer_reset,
  input              rclk,
  input              rrst_n,
  input              rd_en,
  output [WIDTH-1:0] rd_data,
  output             rd_empty,
  output [ADDR_BITS:0] rd_level,
  output             rd_peer_reset
);

  localparam DEPTH = 1 << ADDR_BITS;

  // reset handshake, write side
  reg  w_request;
  wire w_ack;
  wire w_sees_r;
  wire w_hold;

  always @(posedge wclk) begin
    if (!wrst_n) begin
      w_request <= 1'b1;
    end else if (w_ack || WRITE_WAITS_ACK == 0) begin
      w_request <= 1'b0;
    end
  end

  // reset handshake, read side
  reg  r_request;
  wire r_ack;
  wire r_sees_w;
  wire r_hold;

  always @(posedge rclk) begin
    if (!rrst_n) begin
      r_request <= 1'b1;
    end else if (r_ack || READ_WAITS_ACK == 0) begin
      r_request <= 1'b0;
    end
  end

  sync_2ff #(.WIDTH(1)) u_w_sees_r (.clk(wclk), .rst_n(wrst_n), .d(r_request), .q(w_sees_r));
  sync_2ff #(.WIDTH(1)) u_r_ack    (.clk(rclk), .rst_n(rrst_n), .d(w_sees_r),  .q(r_ack));
  sync_2ff #(.WIDTH(1)) u_r_sees_w (.clk(rclk), .rst_n(rrst_n), .d(w_request), .q(r_sees_w));
  sync_2ff #(.WIDTH(1)) u_w_ack    (.clk(wclk), .rst_n(wrst_n), .d(r_sees_w),  .q(w_ack));

  assign w_hold = ~wrst_n | (w_request & (WRITE_WAITS_ACK != 0)) | w_sees_r;
  assign r_hold = ~rrst_n | (r_request & (READ_WAITS_ACK != 0)) | r_sees_w;

  assign wr_peer_reset = w_sees_r;
  assign rd_peer_reset = r_sees_w;

  // write pointer
  reg  [ADDR_BITS:0] w_bin;
  reg  [ADDR_BITS:0] w_gray;
  wire [ADDR_BITS:0] w_bin_next;
  wire [ADDR_BITS:0] w_gray_next;
  wire [ADDR_BITS:0] w_rgray;
  wire               w_full;
  wire               w_push;

  // Full is compared from registered pointers only, to keep the writer's enable
  // out of the compare.
  assign w_full      = (w_gray == {~w_rgray[ADDR_BITS:ADDR_BITS-1], w_rgray[ADDR_BITS-2:0]});
  assign w_push      = wr_en & ~w_full & ~w_hold;
  assign w_bin_next  = w_bin + {{ADDR_BITS{1'b0}}, w_push};
  assign w_gray_next = (w_bin_next >> 1) ^ w_bin_next;

  always @(posedge wclk) begin
    if (w_hold) begin
      w_bin  <= {(ADDR_BITS+1){1'b0}};
      w_gray <= {(ADDR_BITS+1){1'b0}};
    end else begin
      w_bin  <= w_bin_next;
      w_gray <= w_gray_next;
    end
  end

  assign wr_full = w_full | w_hold;

  // storage
  reg [WIDTH-1:0] storage [0:DEPTH-1];

  always @(posedge wclk) begin
    if (w_push) begin
      storage[w_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // read pointer
  reg  [ADDR_BITS:0] r_bin;
  reg  [ADDR_BITS:0] r_gray;
  wire [ADDR_BITS:0] r_bin_next;
  wire [ADDR_BITS:0] r_gray_next;
  wire [ADDR_BITS:0] r_wgray;
  wire               r_empty;
  wire               r_pop;

  assign r_empty     = (r_gray == r_wgray);
  assign r_pop       = rd_en & ~r_empty & ~r_hold;
  assign r_bin_next  = r_bin + {{ADDR_BITS{1'b0}}, r_pop};
  assign r_gray_next = (r_bin_next >> 1) ^ r_bin_next;

  always @(posedge rclk) begin
    if (r_hold) begin
      r_bin  <= {(ADDR_BITS+1){1'b0}};
      r_gray <= {(ADDR_BITS+1){1'b0}};
    end else begin
      r_bin  <= r_bin_next;
      r_gray <= r_gray_next;
    end
  end

  assign rd_empty = r_empty | r_hold;
  assign rd_data  = storage[r_bin[ADDR_BITS-1:0]];

  // read side level
  // Entries written and not yet read, as the read side sees them. The write pointer
  // reaches this side two cycles late, so the level never exceeds the true one.
  reg  [ADDR_BITS:0] r_wbin;
  integer            bit_index;

  always @(*) begin
    for (bit_index = 0; bit_index <= ADDR_BITS; bit_index = bit_index + 1) begin
      r_wbin[bit_index] = ^(r_wgray >> bit_index);
    end
  end

  assign rd_level = r_hold ? {(ADDR_BITS+1){1'b0}} : r_wbin - r_bin;

  // pointer crossings
  sync_2ff #(.WIDTH(ADDR_BITS+1)) u_w_rgray (.clk(wclk), .rst_n(~w_hold), .d(r_gray), .q(w_rgray));
  sync_2ff #(.WIDTH(ADDR_BITS+1)) u_r_wgray (.clk(rclk), .rst_n(~r_hold), .d(w_gray), .q(r_wgray));

endmodule

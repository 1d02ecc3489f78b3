// Dual-clock FIFO with Gray pointers, written in the write domain and read through a mux
// selected by the read pointer. A reset of either side empties it from both sides. The side
// in reset raises a request and keeps its pointer, and the other side holds while it sees
// the request, clears its own pointer and answers with a grant. The requesting side clears
// its pointer as its request falls, which is after the acknowledge on a side that waits for
// one and two cycles after the reset on the slower side, so a pointer steps back to 0 only
// while the other side holds its copy of it cleared.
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
  reg  [1:0] w_settle;
  reg        w_pending;
  reg        w_request;
  reg        w_grant;
  wire       w_ack;
  wire       w_sees_r;
  wire       w_raise;
  wire       w_release;
  wire       w_clear;
  wire       w_hold;

  // A waiting side raises a new request only once the acknowledge of the last one has
  // fallen, so an acknowledge always answers the request that is up. The request then
  // stays up for two cycles after the reset, so that u_w_sees_r shows the read side's
  // request again before the hold can end.
  assign w_raise   = (~wrst_n | w_pending) & (~w_ack | (WRITE_WAITS_ACK == 0));
  assign w_release = w_request & w_settle[1] & (w_ack | (WRITE_WAITS_ACK == 0));

  always @(posedge wclk) begin
    if (!wrst_n) begin
      w_settle <= 2'b00;
      w_grant  <= 1'b0;
    end else begin
      w_settle <= {w_settle[0], 1'b1};
      w_grant  <= w_sees_r;
    end
  end

  always @(posedge wclk) begin
    if (w_raise) begin
      w_pending <= 1'b0;
      w_request <= 1'b1;
    end else begin
      if (!wrst_n) begin
        w_pending <= 1'b1;
      end
      if (w_release) begin
        w_request <= 1'b0;
      end
    end
  end

  // reset handshake, read side
  reg  [1:0] r_settle;
  reg        r_pending;
  reg        r_request;
  reg        r_grant;
  wire       r_ack;
  wire       r_sees_w;
  wire       r_raise;
  wire       r_release;
  wire       r_clear;
  wire       r_hold;

  assign r_raise   = (~rrst_n | r_pending) & (~r_ack | (READ_WAITS_ACK == 0));
  assign r_release = r_request & r_settle[1] & (r_ack | (READ_WAITS_ACK == 0));

  always @(posedge rclk) begin
    if (!rrst_n) begin
      r_settle <= 2'b00;
      r_grant  <= 1'b0;
    end else begin
      r_settle <= {r_settle[0], 1'b1};
      r_grant  <= r_sees_w;
    end
  end

  always @(posedge rclk) begin
    if (r_raise) begin
      r_pending <= 1'b0;
      r_request <= 1'b1;
    end else begin
      if (!rrst_n) begin
        r_pending <= 1'b1;
      end
      if (r_release) begin
        r_request <= 1'b0;
      end
    end
  end

  // The acknowledge synchronizers are not cleared by their own side's reset, because a
  // waiting side must see a real low before it raises its next request.
  sync_2ff #(.WIDTH(1)) u_w_sees_r (.clk(wclk), .rst_n(wrst_n), .d(r_request), .q(w_sees_r));
  sync_2ff #(.WIDTH(1)) u_r_ack    (.clk(rclk), .rst_n(1'b1),   .d(w_grant),   .q(r_ack));
  sync_2ff #(.WIDTH(1)) u_r_sees_w (.clk(rclk), .rst_n(rrst_n), .d(w_request), .q(r_sees_w));
  sync_2ff #(.WIDTH(1)) u_w_ack    (.clk(wclk), .rst_n(1'b1),   .d(r_grant),   .q(w_ack));

  // Pointer clear
  // A side keeps its pointer while it requests and clears it as its request falls, or
  // while it sees the other side's request. The grant goes out a cycle after that request
  // is seen, together with the clear, so an acknowledge never arrives ahead of the cleared
  // pointer. A waiting side holds until its acknowledge has fallen again.
  assign w_clear = w_sees_r | w_release;
  assign r_clear = r_sees_w | r_release;

  assign w_hold = ~wrst_n | w_request | w_sees_r | ((w_pending | w_ack) & (WRITE_WAITS_ACK != 0));
  assign r_hold = ~rrst_n | r_request | r_sees_w | ((r_pending | r_ack) & (READ_WAITS_ACK != 0));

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
    if (w_clear) begin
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
    if (r_clear) begin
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
  // reaches this side two or three cycles late, and its step back to 0 only while this
  // side holds, so the level never exceeds the true one.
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

// Transmit FIFO with the lane's handshake parameters and both clocks free
module tx_fifo #(
  parameter ORDER       = 0,
  parameter RATIO       = 4,
  parameter RESET_EDGES = 3,
  parameter ADDR_BITS   = 4
) (
  input         wclk,
  input         wrst_n,
  input         wr_en,
  input  [36:0] wr_data,
  input         rclk,
  input         rrst_n,
  input         rd_en
);

  wire        wr_full;
  wire        wr_peer_reset;
  wire [36:0] rd_data;
  wire        rd_empty;
  wire        rd_peer_reset;

  cdc_fifo #(.WIDTH(37), .ADDR_BITS(ADDR_BITS), .WRITE_WAITS_ACK(1), .READ_WAITS_ACK(0)) fifo (
    .wclk          (wclk),
    .wrst_n        (wrst_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_full       (wr_full),
    .wr_peer_reset (wr_peer_reset),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .rd_en         (rd_en),
    .rd_data       (rd_data),
    .rd_empty      (rd_empty),
    .rd_level      (),
    .rd_peer_reset (rd_peer_reset)
  );

  // clock edges
  reg wclk_last = 1'b1;
  reg rclk_last = 1'b1;
  reg wrst_last = 1'b0;
  reg rrst_last = 1'b0;

  always @($global_clock) begin
    wclk_last <= wclk;
    rclk_last <= rclk;
    wrst_last <= wrst_n;
    rrst_last <= rrst_n;
  end

  wire w_rise = wclk & ~wclk_last;
  wire r_rise = rclk & ~rclk_last;

  // The nominal clocks give three write clock edges per read clock period (1066.667 ps
  // against 3200 ps). We allow RATIO, one more, so that a core clock a little fast against
  // tx_clk is covered. A write edge at the same step as a read edge counts to the period
  // that this read edge opens.
  reg [2:0] period_wedges = 3'd0;

  always @($global_clock) begin
    if (r_rise) begin
      period_wedges <= {2'd0, w_rise};
    end else if (w_rise && period_wedges != 3'd7) begin
      period_wedges <= period_wedges + 3'd1;
    end
  end

  always @(*) begin
    if (w_rise && !r_rise) begin
      assume (period_wedges < RATIO);
    end
  end

  // resets
  // A reset changes only just after an edge of its own clock, as the reset synchronizers
  // release it. At power-up both stay low over two edges of each clock, so every
  // synchronizer has been cleared before either side leaves reset.
  reg [1:0] settle_wedges = 2'd0;
  reg [1:0] settle_redges = 2'd0;

  always @($global_clock) begin
    if (w_rise && settle_wedges != 2'd2) begin
      settle_wedges <= settle_wedges + 2'd1;
    end
    if (r_rise && settle_redges != 2'd2) begin
      settle_redges <= settle_redges + 2'd1;
    end
  end

  always @(*) begin
    if (settle_wedges != 2'd2 || settle_redges != 2'd2) begin
      assume (!wrst_n && !rrst_n);
    end
    if (!w_rise) begin
      assume (wrst_n == wrst_last);
    end
    if (!r_rise) begin
      assume (rrst_n == rrst_last);
    end
  end

  // A read side reset spans at least RESET_EDGES write clock edges, counted between the
  // first read clock edge that takes it and the first that takes its release.
  reg       r_reset_open = 1'b0;
  reg [2:0] r_reset_wedges = 3'd0;

  always @($global_clock) begin
    if (r_rise && !rrst_last) begin
      if (!r_reset_open) begin
        r_reset_open   <= 1'b1;
        r_reset_wedges <= 3'd0;
      end else if (w_rise && r_reset_wedges != 3'd7) begin
        r_reset_wedges <= r_reset_wedges + 3'd1;
      end
    end else if (r_rise) begin
      r_reset_open <= 1'b0;
    end else if (r_reset_open && w_rise && r_reset_wedges != 3'd7) begin
      r_reset_wedges <= r_reset_wedges + 3'd1;
    end
  end

  always @(*) begin
    if (r_rise && rrst_last && r_reset_open) begin
      assume (r_reset_wedges >= RESET_EDGES);
    end
  end

  generate
    if (ORDER) begin : g_order

      // no reset after the first
      reg settled = 1'b0;

      always @($global_clock) begin
        if (wrst_n || rrst_n) begin
          settled <= 1'b1;
        end
      end

      always @(*) begin
        if (settled && w_rise) begin
          assume (wrst_n == wrst_last || wrst_n);
        end
        if (settled && r_rise) begin
          assume (rrst_n == rrst_last || rrst_n);
        end
      end

      // one entry, picked freely, tracked through the FIFO
      (* anyseq *) wire choose;
      reg  [5:0]  writes = 6'd0;
      reg  [5:0]  reads  = 6'd0;
      reg         picked = 1'b0;
      reg  [5:0]  picked_place;
      reg  [36:0] picked_data;
      reg         order_bad = 1'b0;
      wire        pushed = wr_en & ~wr_full;
      wire        popped = rd_en & ~rd_empty;
      wire [5:0]  stored = writes - reads;

      always @(posedge wclk) begin
        if (!wrst_n || wr_peer_reset) begin
          writes <= 6'd0;
          picked <= 1'b0;
        end else if (pushed) begin
          writes <= writes + 6'd1;
          if (choose && !picked) begin
            picked       <= 1'b1;
            picked_place <= writes;
            picked_data  <= wr_data;
          end
        end
      end

      // Counts wrap, so the picked entry is checked once only.
      reg checked = 1'b0;

      always @(posedge rclk) begin
        if (!rrst_n || rd_peer_reset) begin
          reads   <= 6'd0;
          checked <= 1'b0;
        end else if (popped) begin
          reads <= reads + 6'd1;
          if (stored == 6'd0 || stored > (6'd1 << ADDR_BITS)) begin
            order_bad <= 1'b1;
          end
          if (picked && !checked && reads == picked_place) begin
            checked <= 1'b1;
            if (rd_data != picked_data) begin
              order_bad <= 1'b1;
            end
          end
        end
      end

      always @(*) begin
        in_order: assert (!order_bad);
      end

    end else begin : g_frames

      // writer with whole frames, cut only by its reset or the peer reset
      reg  w_in_frame = 1'b0;
      wire pushed = wr_en & ~wr_full;

      always @(posedge wclk) begin
        if (!wrst_n || wr_peer_reset) begin
          w_in_frame <= 1'b0;
        end else if (pushed) begin
          w_in_frame <= ~wr_data[35];
        end
      end

      always @(*) begin
        if (pushed) begin
          assume (wr_data[34] == ~w_in_frame);
        end
      end

      // frames as the lane pops them, restarted by its reset or the peer reset
      reg  r_in_frame  = 1'b0;
      reg  frame_bad   = 1'b0;
      wire popped      = rd_en & ~rd_empty;

      always @(posedge rclk) begin
        if (!rrst_n || rd_peer_reset) begin
          r_in_frame <= 1'b0;
        end else if (popped) begin
          r_in_frame <= ~rd_data[35];
          if (rd_data[34] == r_in_frame) begin
            frame_bad <= 1'b1;
          end
        end
      end

      reg r_cut_seen = 1'b0;

      always @(posedge rclk) begin
        if (!rrst_n && r_in_frame) begin
          r_cut_seen <= 1'b1;
        end
      end

      always @(*) begin
        whole_frames: assert (!frame_bad);
        frame_read:   cover (popped && rd_data[35] && r_in_frame && r_cut_seen);
        write_cut:    cover (wr_peer_reset && w_in_frame);
        read_cut:     cover (rd_peer_reset && r_in_frame);
      end

    end
  endgenerate

endmodule

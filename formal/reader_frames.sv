// Transmit FIFO entries of the frame reader, checked for whole frames
module reader_frames (
  input          clk,
  input          rst_n,
  input          start,
  input  [8:0]   start_first,
  input  [10:0]  start_len,
  input          buf_req_ready,
  input          buf_rd_valid,
  input  [127:0] buf_rd_data,
  input          link_ack,
  input  [8:0]   link_next,
  input          fifo_full,
  input          fifo_peer_reset,
  input          release_taken
);

  wire        can_start;
  wire        buf_req_valid;
  wire        fifo_wr_en;
  wire [36:0] fifo_wr_data;

  egress_port_reader reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .start_first     (start_first),
    .start_len       (start_len),
    .can_start       (can_start),
    .wire_valid      (),
    .wire_cycles     (),
    .buf_req_valid   (buf_req_valid),
    .buf_req_addr    (),
    .buf_req_ready   (buf_req_ready),
    .buf_rd_valid    (buf_rd_valid),
    .buf_rd_data     (buf_rd_data),
    .link_req        (),
    .link_page       (),
    .link_ack        (link_ack),
    .link_next       (link_next),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_full       (fifo_full),
    .fifo_peer_reset (fifo_peer_reset),
    .release_valid   (),
    .release_first   (),
    .release_pages   (),
    .release_taken   (release_taken),
    .ev_tx_frame     ()
  );

  // reset at the start
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The port gates start with can_start.
  always @(*) begin
    if (start) begin
      assume (can_start);
    end
  end

  // Each taken read comes back once, at least a cycle later (the crossbar takes four).
  // The crossbar is reset with the port, so no older read comes back.
  reg [2:0] reads_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= 3'd0;
    end else begin
      reads_open <= reads_open + {2'd0, buf_req_valid & buf_req_ready} - {2'd0, buf_rd_valid};
    end
  end

  always @(*) begin
    if (buf_rd_valid) begin
      assume (reads_open != 3'd0);
    end
    if (started) begin
      reads_bounded: assert (reads_open <= 3'd2);
    end
  end

  // frame tracking
  wire written;
  wire entry_sof;
  wire entry_eof;
  reg  in_frame;

  assign written   = fifo_wr_en & ~fifo_full;
  assign entry_sof = fifo_wr_data[34];
  assign entry_eof = fifo_wr_data[35];

  always @(posedge clk) begin
    if (!rst_n || fifo_peer_reset) begin
      in_frame <= 1'b0;
    end else if (written) begin
      in_frame <= ~entry_eof;
    end
  end

  // whole frames
  always @(*) begin
    if (started && written) begin
      sof_outside: assert (in_frame || entry_sof);
      sof_inside:  assert (!in_frame || !entry_sof);
    end
  end

  // reachable cases
  reg cut_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      cut_seen <= 1'b0;
    end else if (fifo_peer_reset && in_frame) begin
      cut_seen <= 1'b1;
    end
  end

  always @(*) begin
    if (started) begin
      frame_end:   cover (written && entry_eof && in_frame);
      frame_cut:   cover (fifo_peer_reset && in_frame);
      after_cut:   cover (written && entry_eof && in_frame && cut_seen);
    end
  end

endmodule
